// Slice partition: memories and per-column datapath for up to 64 block columns.
// The read side walks the schedule one edge a cycle, rotates each posterior
// into the check domain and sends one local-min record per layer position to
// the merge network, with an identity record where the slice has no edge.
// The update side takes the merged results in layer order and writes the
// posteriors and check messages back in write-rank order. A scoreboard of
// pending column writes, a 64-slot ring and a limit of three outstanding
// layers keep every read in the order of the sequential decoder.
module qldpc_slice
  import qldpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [2:0]                   slice_id,
  output logic                         lmin_valid,
  input  logic                         lmin_ready,
  output logic [LMIN_BITS*LANES-1:0]   lmin_data,
  output logic [TAG_BITS-1:0]          lmin_tag,
  input  logic                         gmin_valid,
  input  logic [GMIN_BITS*LANES-1:0]   gmin_data,
  input  logic [TAG_BITS-1:0]          gmin_tag,
  input  logic                         ld_valid,
  input  logic [LD_ADDR_BITS-1:0]      ld_addr,
  input  logic [31:0]                  ld_data,
  input  logic                         ctl_start,
  input  logic                         ctl_stop,
  output logic                         sts_iter_done,
  output logic                         sts_flip,
  output logic                         sts_stop_ack,
  input  logic                         hd_req,
  input  logic [5:0]                   hd_col,
  output logic                         hd_valid,
  output logic [LANES-1:0]             hd_data,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int POSTERIOR_WIDTH = POST_BITS * LANES;
  localparam int MESSAGE_WIDTH   = MSG_BITS * LANES;
  localparam int VARIABLE_WIDTH  = (POST_BITS + 1) * LANES;
  localparam int PRIOR_WIDTH     = PRIOR_BITS * LANES;
  localparam int LAST_POSITION   = LAYERS - 1;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  // Port registers
  logic                       rst_q;
  logic [2:0]                 slice_id_q;
  logic                       lmin_ready_q;
  logic                       gmin_valid_q;
  logic [GMIN_BITS*LANES-1:0] gmin_data_q;
  logic [TAG_BITS-1:0]        gmin_tag_q;
  logic                       ld_valid_q;
  logic [LD_ADDR_BITS-1:0]    ld_addr_q;
  logic [31:0]                ld_data_q;
  logic                       ctl_start_q;
  logic                       ctl_stop_q;
  logic                       hd_req_q;
  logic [5:0]                 hd_col_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst;
    slice_id_q   <= slice_id;
    lmin_ready_q <= lmin_ready;
    gmin_valid_q <= gmin_valid;
    gmin_data_q  <= gmin_data;
    gmin_tag_q   <= gmin_tag;
    ld_valid_q   <= ld_valid;
    ld_addr_q    <= ld_addr;
    ld_data_q    <= ld_data;
    ctl_start_q  <= ctl_start;
    ctl_stop_q   <= ctl_stop;
    hd_req_q     <= hd_req;
    hd_col_q     <= hd_col;
  end

  // Window control
  logic flush;
  logic running;
  logic epoch;

  assign flush = rst_q || ctl_start_q || ctl_stop_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      running <= 1'b0;
      epoch   <= 1'b0;
    end else if (ctl_start_q) begin
      running <= 1'b1;
      epoch   <= !epoch;
    end else if (ctl_stop_q) begin
      running <= 1'b0;
      epoch   <= !epoch;
    end
  end

  always_ff @(posedge clk)
    sts_stop_ack <= ctl_stop_q && !rst_q;

  // Load decode
  logic prior_load;
  logic prior_row_write;
  logic schedule_write;
  logic count_write;

  assign prior_load      = ld_valid_q && !ld_addr_q[10];
  assign prior_row_write = prior_load && ld_addr_q[3:0] == 4'd9;
  assign schedule_write  = ld_valid_q && ld_addr_q[10:8] == 3'b100;
  assign count_write     = ld_valid_q && ld_addr_q == 11'd1280;

  // Prior row assembly, words 0 to 8
  logic [PRIOR_WIDTH-1:0] prior_row;

  for (genvar word = 0; word < 9; word++) begin : g_prior_word
    logic        word_clk;
    logic [31:0] value;

    qldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (prior_load && ld_addr_q[3:0] == 4'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= ld_data_q;

    assign prior_row[32*word +: 32] = value;
  end

  assign prior_row[319:288] = ld_data_q;

  // Edge count, kept through resets like the memories
  logic [8:0] edge_count;

  always_ff @(posedge clk)
    if (count_write)
      edge_count <= (ld_data_q > 32'(SLICE_EDGES)) ? 9'(SLICE_EDGES) : ld_data_q[8:0];

  // Posterior initialization from the priors
  logic       init_active;
  logic [5:0] init_column;
  logic       init_read;
  logic       init_valid_1;
  logic       init_valid_2;
  logic [5:0] init_column_1;
  logic [5:0] init_column_2;
  logic       init_busy;

  assign init_read = init_active && !prior_row_write;
  assign init_busy = init_active || init_valid_1 || init_valid_2;

  always_ff @(posedge clk) begin
    if (flush) begin
      init_active <= ctl_start_q && !rst_q;
      init_column <= '0;
    end else if (init_read) begin
      init_column <= init_column + 6'd1;
      if (init_column == 6'd63)
        init_active <= 1'b0;
    end

    init_valid_1  <= init_read && !flush;
    init_valid_2  <= init_valid_1 && !flush;
    init_column_1 <= init_column;
    init_column_2 <= init_column_1;
  end

  // Schedule read-ahead
  logic [8:0] fetch_index;
  logic       fetch_read;
  logic       fetch_valid_1;
  logic       fetch_valid_2;
  logic [2:0] entry_count;

  assign fetch_read = running && edge_count != '0 && !schedule_write
                      && entry_count + 3'(fetch_valid_1) + 3'(fetch_valid_2) < 3'd4;

  always_ff @(posedge clk) begin
    if (flush)
      fetch_index <= '0;
    else if (fetch_read)
      fetch_index <= (fetch_index == edge_count - 9'd1) ? '0 : fetch_index + 9'd1;

    fetch_valid_1 <= fetch_read && !flush;
    fetch_valid_2 <= fetch_valid_1 && !flush;
  end

  // Schedule entry queue, entry 0 at the head
  logic [31:0] schedule_data;
  logic [23:0] entry [4];
  logic        entry_pop;
  logic [2:0]  entry_fill;

  assign entry_fill = entry_pop ? entry_count - 3'd1 : entry_count;

  always_ff @(posedge clk) begin
    if (flush)
      entry_count <= '0;
    else
      entry_count <= entry_count + 3'(fetch_valid_2) - 3'(entry_pop);

    for (int index = 0; index < 3; index++)
      if (entry_pop)
        entry[index] <= entry[index+1];
    for (int index = 0; index < 4; index++)
      if (fetch_valid_2 && entry_fill == 3'(index))
        entry[index] <= schedule_data[23:0];
  end

  logic unused_schedule;
  assign unused_schedule = ^schedule_data[31:24];

  logic [5:0]  head_column;
  logic [5:0]  head_shift;
  logic [4:0]  head_position;
  logic [5:0]  head_rank;
  logic        head_last;

  assign {head_last, head_rank, head_position, head_shift, head_column} = entry[0];

  // Read issue (S3)
  typedef struct packed {
    logic                 identity;
    logic                 first;
    logic                 last;
    logic                 first_iteration;
    logic [POS_BITS-1:0]  position;
    logic [5:0]           column;
    logic [5:0]           shift;
    logic [RANK_BITS-1:0] rank;
    logic [7:0]           edge_number;
    logic [5:0]           slot;
    logic [5:0]           table_index;
  } read_item_t;

  logic [POS_BITS-1:0] position;
  logic [8:0]          issue_index;
  logic                first_iteration;
  logic                layer_open;
  logic [5:0]          layer_first_slot;
  logic [5:0]          read_slot;
  logic [6:0]          ring_used;
  logic [6:0]          layer_room;
  logic [1:0]          pending_records;
  logic [SLICE_COLUMNS-1:0] scoreboard;
  logic [1:0]          layer_count;

  logic edges_left;
  logic head_here;
  logic layer_start_ok;
  logic edge_issue;
  logic identity_issue;
  logic layer_begin;
  logic advance;
  logic record_loaded;
  logic [6:0] ring_release;
  logic [6:0] ring_kept;
  logic [5:0] layer_issued;

  assign edges_left = issue_index != edge_count;
  assign head_here  = entry_count != '0 && head_position == position;

  // The record path holds two finished records (accumulator and spare), so a
  // layer starts only while at most one earlier record is short of the port.
  assign layer_start_ok = pending_records < 2'd2;

  // A readout request takes the posterior read port for its cycle. Readout
  // only runs between windows.
  //
  // An edge's table entry lands at its layer's first slot plus its write
  // rank, which can lie ahead of the slots read so far. The edge waits until
  // no older layer holds that entry, or it would overwrite an entry that the
  // older layer's update has not read yet.
  assign edge_issue = running && edges_left && head_here && !hd_req_q
                      && !scoreboard[head_column] && ring_used != 7'd64
                      && 7'(head_rank) < layer_room
                      && (layer_open || (layer_count != 2'd3 && layer_start_ok));

  assign identity_issue = running && !layer_open && layer_start_ok
                          && (!edges_left || (entry_count != '0 && head_position != position));

  assign layer_issued = layer_open ? read_slot - layer_first_slot : 6'd0;

  assign layer_begin = identity_issue || (edge_issue && !layer_open);
  assign advance     = identity_issue || (edge_issue && head_last);
  assign entry_pop   = edge_issue;

  read_item_t issued;

  always_comb begin
    issued.identity        = identity_issue;
    issued.first           = !layer_open;
    issued.last            = identity_issue || head_last;
    issued.first_iteration = first_iteration;
    issued.position        = position;
    issued.column          = head_column;
    issued.shift           = head_shift;
    issued.rank            = head_rank;
    issued.edge_number     = issue_index[7:0];
    issued.slot            = read_slot;
    issued.table_index     = layer_open ? layer_first_slot : read_slot;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      position        <= '0;
      issue_index     <= '0;
      first_iteration <= 1'b1;
      layer_open      <= 1'b0;
      read_slot       <= '0;
      ring_used       <= '0;
      layer_room      <= 7'd64;
      pending_records <= '0;
    end else begin
      if (edge_issue) begin
        read_slot  <= read_slot + 6'd1;
        layer_open <= !head_last;
        if (!layer_open)
          layer_first_slot <= read_slot;
      end

      if (advance && position == 5'(LAST_POSITION)) begin
        position        <= '0;
        issue_index     <= '0;
        first_iteration <= 1'b0;
      end else begin
        if (advance)
          position <= position + 5'd1;
        if (edge_issue)
          issue_index <= issue_index + 9'd1;
      end

      ring_used       <= edge_issue ? ring_kept + 7'd1 : ring_kept;

      // Slots from the open layer's first slot that no older layer holds.
      // A layer's slots count as older from its last read on.
      if (edge_issue && head_last)
        layer_room <= layer_room + ring_release - 7'(layer_issued) - 7'd1;
      else
        layer_room <= layer_room + ring_release;

      pending_records <= pending_records + 2'(layer_begin) - 2'(record_loaded);
    end
  end

  // Scoreboard of pending column writes
  logic       write_valid;
  logic [5:0] write_column;

  always_ff @(posedge clk) begin
    if (rst_q || ctl_stop_q)
      scoreboard <= '0;
    else if (ctl_start_q)
      scoreboard <= '1;
    else begin
      if (edge_issue)
        scoreboard[head_column] <= 1'b1;
      if (write_valid)
        scoreboard[write_column] <= 1'b0;
    end
  end

  // Outstanding layers, from the first read to the last update read
  logic [POS_BITS-1:0] layer_position [3];
  logic [5:0]          layer_first [3];
  logic [6:0]          layer_size [3];
  logic [2:0]          layer_result;
  logic [1:0]          layer_tail;
  logic [1:0]          layer_last;
  logic [1:0]          layer_await;
  logic [1:0]          layer_head;
  logic [1:0]          layer_awaiting;

  function automatic logic [1:0] next_layer(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  logic result_accept;
  logic result_match;
  logic update_issue;
  logic update_last;

  // Entries at the layer indices
  // An index never reaches 3, which reads entry 2 here so that no read
  // passes the end of the three entries.
  logic [POS_BITS-1:0] await_position;
  logic [5:0]          head_first;
  logic [6:0]          head_size;
  logic                head_result;
  logic [6:0]          last_size;

  assign await_position = layer_await[1] ? layer_position[2] : layer_await[0] ? layer_position[1] : layer_position[0];
  assign head_first     = layer_head[1] ? layer_first[2] : layer_head[0] ? layer_first[1] : layer_first[0];
  assign head_size      = layer_head[1] ? layer_size[2] : layer_head[0] ? layer_size[1] : layer_size[0];
  assign head_result    = layer_head[1] ? layer_result[2] : layer_head[0] ? layer_result[1] : layer_result[0];
  assign last_size      = layer_last[1] ? layer_size[2] : layer_last[0] ? layer_size[1] : layer_size[0];

  assign result_accept = running && gmin_valid_q && gmin_tag_q[TAG_BITS-1] == epoch;
  assign result_match  = result_accept && layer_awaiting != '0
                         && await_position == gmin_tag_q[POS_BITS-1:0];

  // Slots are released a whole layer at a time, at its last update read,
  // because the update reads them in write-rank order and not in slot order.
  assign ring_release = (update_issue && update_last) ? head_size : '0;
  assign ring_kept    = ring_used - ring_release;

  always_ff @(posedge clk) begin
    if (flush) begin
      layer_result   <= '0;
      layer_tail     <= '0;
      layer_await    <= '0;
      layer_head     <= '0;
      layer_count    <= '0;
      layer_awaiting <= '0;
    end else begin
      if (edge_issue && !layer_open) begin
        layer_position[layer_tail] <= position;
        layer_first[layer_tail]    <= read_slot;
        layer_size[layer_tail]     <= 7'd1;
        layer_last                 <= layer_tail;
        layer_tail                 <= next_layer(layer_tail);
      end else if (edge_issue) begin
        layer_size[layer_last] <= last_size + 7'd1;
      end

      if (result_match) begin
        layer_result[layer_await] <= 1'b1;
        layer_await               <= next_layer(layer_await);
      end

      if (update_issue && update_last) begin
        layer_result[layer_head] <= 1'b0;
        layer_head               <= next_layer(layer_head);
      end

      layer_count    <= layer_count + 2'(edge_issue && !layer_open) - 2'(update_issue && update_last);
      layer_awaiting <= layer_awaiting + 2'(edge_issue && !layer_open) - 2'(result_match);
    end
  end

  // Iteration end, marked by the merged result of the last position
  logic iteration_end;
  logic marker_issue;

  always_ff @(posedge clk) begin
    if (flush)
      iteration_end <= 1'b0;
    else if (result_accept && gmin_tag_q[POS_BITS-1:0] == 5'(LAST_POSITION))
      iteration_end <= 1'b1;
    else if (marker_issue)
      iteration_end <= 1'b0;
  end

  // Read pipeline, S4 to S8
  read_item_t read_stage [4:8];
  logic [8:4] read_valid;

  always_ff @(posedge clk) begin
    read_valid <= flush ? '0 : {read_valid[7:4], edge_issue || identity_issue};

    read_stage[4] <= issued;

    // The table index holds the layer's first slot until S4 and adds the
    // write rank here, away from the decode at S8.
    read_stage[5] <= read_stage[4];
    read_stage[5].table_index <= read_stage[4].table_index + read_stage[4].rank;
    for (int stage = 6; stage <= 8; stage++)
      read_stage[stage] <= read_stage[stage-1];
  end

  // Memory ports
  logic [POSTERIOR_WIDTH-1:0] posterior_read_data;
  logic                       posterior_read;
  logic [5:0]                 posterior_read_address;
  logic [POSTERIOR_WIDTH-1:0] write_data;

  assign posterior_read         = hd_req_q || edge_issue;
  assign posterior_read_address = hd_req_q ? hd_col_q : head_column;

  logic [MESSAGE_WIDTH-1:0] check_read_data [2];
  logic [1:0]               check_read;
  logic [1:0]               check_write;
  logic [6:0]               check_write_edge;
  logic [MESSAGE_WIDTH-1:0] check_write_data;

  assign check_read[0] = edge_issue && !first_iteration && !issue_index[7];
  assign check_read[1] = edge_issue && !first_iteration && issue_index[7];

  logic [VARIABLE_WIDTH-1:0] variable_write_data;
  logic [VARIABLE_WIDTH-1:0] variable_read_data;
  logic                      variable_write;
  logic                      variable_read;
  logic [5:0]                variable_read_slot;

  assign variable_write = read_valid[8] && !read_stage[8].identity;

  logic [PRIOR_WIDTH-1:0] prior_read_data;
  logic                   prior_access;
  logic [5:0]             prior_address;

  assign prior_access  = prior_row_write || init_read;
  assign prior_address = prior_row_write ? ld_addr_q[9:4] : init_column;

  logic       schedule_access;
  logic [7:0] schedule_address;

  assign schedule_access  = schedule_write || fetch_read;
  assign schedule_address = schedule_write ? ld_addr_q[7:0] : fetch_index[7:0];

  // Forward rotation (S6, S7) and the check message beside it
  logic [POSTERIOR_WIDTH-1:0] s6_posterior;
  logic [POSTERIOR_WIDTH-1:0] s7_posterior;
  logic [MESSAGE_WIDTH-1:0]   s6_message;
  logic [MESSAGE_WIDTH-1:0]   s7_message;

  qldpc_slice_rotate #(.WIDTH(POST_BITS), .STEP(8), .INVERSE(1'b0)) u_forward_coarse (
    .clk      (clk),
    .amount   (read_stage[5].shift[5:3]),
    .data_in  (posterior_read_data),
    .data_out (s6_posterior)
  );

  qldpc_slice_rotate #(.WIDTH(POST_BITS), .STEP(1), .INVERSE(1'b0)) u_forward_fine (
    .clk      (clk),
    .amount   (read_stage[6].shift[2:0]),
    .data_in  (s6_posterior),
    .data_out (s7_posterior)
  );

  // Check messages read as zero in the first iteration, whose reads are skipped.
  always_ff @(posedge clk) begin
    if (read_stage[5].first_iteration)
      s6_message <= '0;
    else
      s6_message <= check_read_data[read_stage[5].edge_number[7]];
    s7_message <= s6_message;
  end

  // Min tracking and the record port (S8 to S10)
  qldpc_slice_minimum u_minimum (
    .clk           (clk),
    .flush         (flush),
    .scan_en       (scan_en),
    .epoch         (epoch),
    .item_valid    (read_valid[7]),
    .item_identity (read_stage[7].identity),
    .item_first    (read_stage[7].first),
    .item_last     (read_stage[7].last),
    .item_position (read_stage[7].position),
    .item_rank     (read_stage[7].rank),
    .posterior     (s7_posterior),
    .message       (s7_message),
    .variable      (variable_write_data),
    .lmin_ready    (lmin_ready_q),
    .lmin_valid    (lmin_valid),
    .lmin_data     (lmin_data),
    .lmin_tag      (lmin_tag),
    .record_loaded (record_loaded)
  );

  // Edge table, indexed by first slot of the layer plus write rank
  typedef struct packed {
    logic [5:0] column;
    logic [5:0] shift;
    logic [5:0] slot;
    logic [7:0] edge_number;
  } table_entry_t;

  table_entry_t edge_table [64];

  always_ff @(posedge clk)
    if (variable_write)
      edge_table[read_stage[8].table_index] <= '{
        column:      read_stage[8].column,
        shift:       read_stage[8].shift,
        slot:        read_stage[8].slot,
        edge_number: read_stage[8].edge_number
      };

  // Update issue (U0)
  logic                 update_busy;
  logic [5:0]           update_index;
  logic [RANK_BITS-1:0] update_rank;
  logic [5:0]           update_remaining;
  logic                 update_start;
  logic [5:0]           u0_index;
  logic [RANK_BITS-1:0] u0_rank;
  table_entry_t         u0_entry;

  assign update_start = !update_busy && !init_busy && layer_count != '0 && head_result;
  assign update_issue = update_start || update_busy;
  assign update_last  = update_busy ? update_remaining == '0 : head_size == 7'd1;
  assign u0_index     = update_busy ? update_index : head_first;
  assign u0_rank      = update_busy ? update_rank : '0;
  assign u0_entry     = edge_table[u0_index];

  // The iteration-end marker follows the last update of the iteration
  // through the pipeline, so it reaches U7 after the last write.
  assign marker_issue = iteration_end && !update_issue && !init_busy;

  assign variable_read      = update_issue;
  assign variable_read_slot = u0_entry.slot;

  always_ff @(posedge clk) begin
    if (flush)
      update_busy <= 1'b0;
    else if (update_issue)
      update_busy <= !update_last;

    if (update_issue) begin
      update_index     <= u0_index + 6'd1;
      update_rank      <= u0_rank + 6'd1;
      update_remaining <= update_busy ? update_remaining - 6'd1 : 6'(head_size - 7'd2);
    end
  end

  // Update pipeline, U1 to U7
  typedef struct packed {
    logic [1:0]           entry;
    logic [RANK_BITS-1:0] rank;
    logic [5:0]           column;
    logic [5:0]           shift;
    logic [7:0]           edge_number;
  } update_item_t;

  update_item_t update_stage [1:7];
  logic [6:1]   update_valid;
  logic [7:1]   update_marker;

  always_ff @(posedge clk) begin
    update_valid  <= flush ? '0 : {update_valid[5:1], update_issue};
    update_marker <= flush ? '0 : {update_marker[6:1], marker_issue};

    update_stage[1] <= '{
      entry:       layer_head,
      rank:        u0_rank,
      column:      u0_entry.column,
      shift:       u0_entry.shift,
      edge_number: u0_entry.edge_number
    };
    for (int stage = 2; stage <= 7; stage++)
      update_stage[stage] <= update_stage[stage-1];
  end

  logic [2:0]                 result_write;
  logic [MESSAGE_WIDTH-1:0]   u3_message;
  logic [POSTERIOR_WIDTH-1:0] u4_posterior;
  logic                       u4_flip;

  for (genvar index = 0; index < 3; index++) begin : g_result_write
    assign result_write[index] = result_match && layer_await == 2'(index);
  end

  qldpc_slice_message u_message (
    .clk          (clk),
    .scan_en      (scan_en),
    .slice_id     (slice_id_q),
    .result_write (result_write),
    .merged       (gmin_data_q),
    .u1_entry     (update_stage[1].entry),
    .u1_rank      (update_stage[1].rank),
    .u2_entry     (update_stage[2].entry),
    .variable     (variable_read_data),
    .message      (u3_message),
    .posterior    (u4_posterior),
    .flip         (u4_flip)
  );

  // New check messages are written from U3, since they need no rotation.
  assign check_write[0]   = update_valid[3] && !update_stage[3].edge_number[7];
  assign check_write[1]   = update_valid[3] && update_stage[3].edge_number[7];
  assign check_write_edge = update_stage[3].edge_number[6:0];
  assign check_write_data = u3_message;

  // Inverse rotation (U5, U6) and the write register (U7)
  logic [POSTERIOR_WIDTH-1:0] u5_posterior;
  logic [POSTERIOR_WIDTH-1:0] u6_posterior;

  qldpc_slice_rotate #(.WIDTH(POST_BITS), .STEP(8), .INVERSE(1'b1)) u_inverse_coarse (
    .clk      (clk),
    .amount   (update_stage[4].shift[5:3]),
    .data_in  (u4_posterior),
    .data_out (u5_posterior)
  );

  qldpc_slice_rotate #(.WIDTH(POST_BITS), .STEP(1), .INVERSE(1'b1)) u_inverse_fine (
    .clk      (clk),
    .amount   (update_stage[5].shift[2:0]),
    .data_in  (u5_posterior),
    .data_out (u6_posterior)
  );

  logic [POSTERIOR_WIDTH-1:0] prior_posterior;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_prior_lane
    assign prior_posterior[lane*POST_BITS +: POST_BITS] =
      {{(POST_BITS-PRIOR_BITS){prior_read_data[lane*PRIOR_BITS + PRIOR_BITS-1]}},
       prior_read_data[lane*PRIOR_BITS +: PRIOR_BITS]};
  end

  // Initialization writes never meet update writes, because no update starts
  // while the initialization is busy.
  always_ff @(posedge clk) begin
    write_valid  <= !flush && (init_valid_2 || update_valid[6]);
    write_column <= init_valid_2 ? init_column_2 : update_stage[6].column;
    write_data   <= init_valid_2 ? prior_posterior : u6_posterior;
  end

  // Flips and the end of the iteration
  logic iteration_flip;

  always_ff @(posedge clk) begin
    if (flush) begin
      iteration_flip <= 1'b0;
      sts_iter_done  <= 1'b0;
      sts_flip       <= 1'b0;
    end else begin
      if (update_marker[7])
        iteration_flip <= 1'b0;
      else if (update_valid[4] && u4_flip)
        iteration_flip <= 1'b1;
      sts_iter_done <= update_marker[7];
      if (update_marker[7])
        sts_flip <= iteration_flip;
    end
  end

  // Readout of the hard decisions
  logic hd_pending_1;
  logic hd_pending_2;

  always_ff @(posedge clk) begin
    hd_pending_1 <= hd_req_q && !rst_q;
    hd_pending_2 <= hd_pending_1 && !rst_q;
    hd_valid     <= hd_pending_2 && !rst_q;
    if (hd_pending_2)
      for (int lane = 0; lane < LANES; lane++)
        hd_data[lane] <= posterior_read_data[lane*POST_BITS + POST_BITS-1];
  end

  // Schedule memory
  qldpc_ram256x32 u_schedule (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (schedule_access),
    .write_enable (schedule_write),
    .address      (schedule_address),
    .write_data   (ld_data_q),
    .read_data    (schedule_data)
  );

  // Prior memories, row bits 255:0 and 319:256
  qldpc_ram64x256 u_prior_0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (prior_access),
    .write_enable (prior_row_write),
    .address      (prior_address),
    .write_data   (prior_row[255:0]),
    .read_data    (prior_read_data[255:0])
  );

  qldpc_ram128x64 u_prior_1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .enable       (prior_access),
    .write_enable (prior_row_write),
    .address      ({1'b0, prior_address}),
    .write_data   (prior_row[319:256]),
    .read_data    (prior_read_data[319:256])
  );

  // Posterior memories, regfile m holds lanes 8m to 8m+7
  qldpc_rf64x64 u_posterior_0 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[0*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[0*64 +: 64]));

  qldpc_rf64x64 u_posterior_1 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[1*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[1*64 +: 64]));

  qldpc_rf64x64 u_posterior_2 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[2*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[2*64 +: 64]));

  qldpc_rf64x64 u_posterior_3 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[3*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[3*64 +: 64]));

  qldpc_rf64x64 u_posterior_4 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[4*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[4*64 +: 64]));

  qldpc_rf64x64 u_posterior_5 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[5*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[5*64 +: 64]));

  qldpc_rf64x64 u_posterior_6 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[6*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[6*64 +: 64]));

  qldpc_rf64x64 u_posterior_7 (
    .clk(clk), .test_enable(scan_en), .read_enable(posterior_read), .read_address(posterior_read_address),
    .read_data(posterior_read_data[7*64 +: 64]), .write_enable(write_valid),
    .write_address(write_column), .write_data(write_data[7*64 +: 64]));

  // Check memories: edge e is in bank e[7] at row e[6:0], regfile j holds bits 64j+63:64j
  qldpc_rf128x64 u_check_0_0 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][0*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[0*64 +: 64]));

  qldpc_rf128x64 u_check_0_1 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][1*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[1*64 +: 64]));

  qldpc_rf128x64 u_check_0_2 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][2*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[2*64 +: 64]));

  qldpc_rf128x64 u_check_0_3 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][3*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[3*64 +: 64]));

  qldpc_rf128x64 u_check_0_4 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][4*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[4*64 +: 64]));

  qldpc_rf128x64 u_check_0_5 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[0]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[0][5*64 +: 64]), .write_enable(check_write[0]),
    .write_address(check_write_edge), .write_data(check_write_data[5*64 +: 64]));

  qldpc_rf128x64 u_check_1_0 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][0*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[0*64 +: 64]));

  qldpc_rf128x64 u_check_1_1 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][1*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[1*64 +: 64]));

  qldpc_rf128x64 u_check_1_2 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][2*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[2*64 +: 64]));

  qldpc_rf128x64 u_check_1_3 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][3*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[3*64 +: 64]));

  qldpc_rf128x64 u_check_1_4 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][4*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[4*64 +: 64]));

  qldpc_rf128x64 u_check_1_5 (
    .clk(clk), .test_enable(scan_en), .read_enable(check_read[1]), .read_address(issue_index[6:0]),
    .read_data(check_read_data[1][5*64 +: 64]), .write_enable(check_write[1]),
    .write_address(check_write_edge), .write_data(check_write_data[5*64 +: 64]));

  // Variable store: slot of 576 bits, lane k at bits 9k+8:9k
  qldpc_rf64x64 u_variable_0 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[0*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[0*64 +: 64]));

  qldpc_rf64x64 u_variable_1 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[1*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[1*64 +: 64]));

  qldpc_rf64x64 u_variable_2 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[2*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[2*64 +: 64]));

  qldpc_rf64x64 u_variable_3 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[3*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[3*64 +: 64]));

  qldpc_rf64x64 u_variable_4 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[4*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[4*64 +: 64]));

  qldpc_rf64x64 u_variable_5 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[5*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[5*64 +: 64]));

  qldpc_rf64x64 u_variable_6 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[6*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[6*64 +: 64]));

  qldpc_rf64x64 u_variable_7 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[7*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[7*64 +: 64]));

  qldpc_rf64x64 u_variable_8 (
    .clk(clk), .test_enable(scan_en), .read_enable(variable_read), .read_address(variable_read_slot),
    .read_data(variable_read_data[8*64 +: 64]), .write_enable(variable_write),
    .write_address(read_stage[8].slot), .write_data(variable_write_data[8*64 +: 64]));

endmodule
