module write_tracker
  import wdma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [BUFFER_LINES-1:0] eligible,
  input  logic                    stop,
  input  logic                    commit_stop,
  input  logic                    flush_block,
  input  logic [EPOCH_W-1:0]      epoch,

  // line fields and macros
  output logic                    issue_valid,
  output logic [LINE_INDEX_W-1:0] issue_index,
  output logic                    issue_fire,
  input  logic [PPN_W-1:0]        issue_ppn,
  input  logic [PAGE_OFFSET_W-7:0] issue_page_line,
  input  logic                    issue_ack_clean,
  output logic                    read_enable,
  output logic [LINE_INDEX_W-1:0] read_address,
  input  logic [DATA_W-1:0]       read_data,
  input  logic [STRB_W-1:0]       read_written,
  input  logic [STRB_W-1:0]       read_acked,

  // acknowledgment merge
  output logic                    ack_write_enable,
  output logic [LINE_INDEX_W-1:0] ack_write_address,
  output logic [STRB_W-1:0]       ack_write_data,
  output logic [STRB_W-1:0]       ack_write_mask,
  output logic                    ack_event_valid,
  output logic [LINE_INDEX_W-1:0] ack_event_index,
  output logic                    ack_event_okay,

  // write port
  output logic                    data_valid,
  output logic [ID_W-1:0]         data_id,
  output logic [PA_W-1:0]         data_address,
  output logic [DATA_W-1:0]       data_data,
  output logic [STRB_W-1:0]       data_strb,
  input  logic                    data_take,
  output logic                    commit_write_valid,
  output logic [PA_W-1:0]         commit_write_address,
  output logic [DATA_W-1:0]       commit_write_data,
  output logic [STRB_W-1:0]       commit_write_strb,
  input  logic                    commit_write_take,
  input  logic                    aw_done_valid,
  input  logic [ID_W-1:0]         aw_done_id,
  input  logic                    b_valid,
  input  logic [ID_W-1:0]         b_id,
  input  logic [1:0]              b_resp,

  // tiles and commits
  input  logic                    commit_request,
  input  logic [TILE_SLOT_W-1:0]  commit_slot,
  input  logic [TILE_SLOTS-1:0]   slot_open,
  input  logic                    slot_allocate,
  input  logic [TILE_SLOT_W-1:0]  slot_allocate_index,
  input  logic [TILE_SLOTS-1:0]   flag_ready,
  input  logic [PPN_W-1:0]        flag_ppn [TILE_SLOTS],
  input  logic [VA_W-4:0]         slot_flag_word [TILE_SLOTS],
  input  logic [SEQUENCE_W-1:0]   slot_sequence [TILE_SLOTS],
  input  logic                    last_merged_valid,
  input  logic [TILE_SLOT_W-1:0]  last_merged_slot,
  input  logic [TILE_SLOTS-1:0]   slot_pending,
  output logic                    commit_release,
  output logic                    commit_done,
  output logic                    commit_in_flight,
  output logic                    drain_valid,
  output logic [TILE_SLOT_W-1:0]  drain_slot,

  // errors, resume and flush
  output logic                    error_valid,
  output logic                    error_commit,
  output logic [LINE_INDEX_W-1:0] error_index,
  output logic [LINE_ADDR_W-1:0]  error_commit_line,
  output logic                    tracker_empty,
  output logic                    old_epoch_in_flight,
  input  logic                    scan_start,
  output logic                    scan_done,
  output logic                    resume_update_valid,
  output logic [LINE_INDEX_W-1:0] resume_update_index,
  output logic                    resume_update_dirty
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int IW = LINE_INDEX_W;

  // lowest set bit through a carry chain, which synthesis builds as a prefix tree
  function automatic logic [LINE_INDEX_W:0] first_one(input logic [BUFFER_LINES-1:0] bits);
    logic [BUFFER_LINES-1:0] lowest;
    logic [LINE_INDEX_W-1:0] index;
    lowest = bits & (~bits + 1'b1);
    index = '0;
    for (int position = 0; position < BUFFER_LINES; position++) begin
      index = index | (lowest[position] ? LINE_INDEX_W'(position) : '0);
    end
    return {|bits, index};
  endfunction

  // selection
  logic [ENTRIES-1:0] busy_q;
  logic [ENTRIES-1:0] aw_done_q;
  logic [IW-1:0]    round_robin_q;
  logic             i1_valid_q;
  logic [IW-1:0]    i1_index_q;
  logic [ID_W-1:0]  i1_id_q;
  logic             i2_valid_q;
  logic [IW-1:0]    i2_index_q;
  logic [ID_W-1:0]  i2_id_q;
  logic [PPN_W-1:0] i2_ppn_q;
  logic [PAGE_OFFSET_W-7:0] i2_page_line_q;
  logic             i2_clean_q;
  logic             i3_valid_q;
  logic [IW-1:0]    i3_index_q;
  logic [ID_W-1:0]  i3_id_q;
  logic [STRB_W-1:0] i3_strobe_q;
  logic             i3_clean_q;
  logic             scan_active_q;

  logic [BUFFER_LINES-1:0] candidate;
  logic [BUFFER_LINES-1:0] candidate_upper;
  logic             pick_upper_valid;
  logic [IW-1:0]    pick_upper;
  logic             pick_any_valid;
  logic [IW-1:0]    pick_any;
  logic             pick_valid;
  logic [IW-1:0]    pick;
  logic             id_valid;
  logic [ID_W-1:0]  id_free;
  logic             i1_fire;
  logic             i2_advance;
  logic             select;

  always_comb begin
    candidate = eligible;
    if (i1_valid_q) begin
      candidate[i1_index_q] = 1'b0;
    end
    if (i2_valid_q) begin
      candidate[i2_index_q] = 1'b0;
    end
    for (int line = 0; line < BUFFER_LINES; line++) begin
      candidate_upper[line] = candidate[line] & (IW'(line) > round_robin_q);
    end
  end

  assign {pick_upper_valid, pick_upper} = first_one(candidate_upper);
  assign {pick_any_valid, pick_any} = first_one(candidate);
  assign pick_valid = pick_any_valid;
  assign pick = pick_upper_valid ? pick_upper : pick_any;
  logic [BUFFER_LINES-1:0] id_idle;

  assign id_idle = {{(BUFFER_LINES-ENTRIES){1'b0}}, ~busy_q};
  assign {id_valid, id_free} = first_one(id_idle);

  assign i2_advance = data_take;
  assign i1_fire = i1_valid_q & (!i2_valid_q | i2_advance);
  assign select = pick_valid & id_valid & !stop & !flush_block & !scan_active_q & (!i1_valid_q | i1_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin_q <= '0;
      i1_valid_q <= 1'b0;
      i2_valid_q <= 1'b0;
      i3_valid_q <= 1'b0;
    end else begin
      if (select) begin
        round_robin_q <= pick;
      end
      if (select) begin
        i1_valid_q <= 1'b1;
      end else if (i1_fire) begin
        i1_valid_q <= 1'b0;
      end
      if (i1_fire) begin
        i2_valid_q <= 1'b1;
      end else if (i2_advance) begin
        i2_valid_q <= 1'b0;
      end
      i3_valid_q <= i2_valid_q & i2_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      i1_index_q <= '0;
    end else if (scan_active_q) begin
      i1_index_q <= i1_index_q + 1'b1;
    end else if (select) begin
      i1_index_q <= pick;
    end
    if (select) begin
      i1_id_q <= id_free;
    end
    if (i1_fire) begin
      i2_index_q <= i1_index_q;
      i2_id_q <= i1_id_q;
      i2_ppn_q <= issue_ppn;
      i2_page_line_q <= issue_page_line;
      i2_clean_q <= issue_ack_clean;
    end
    if (i2_valid_q && i2_advance) begin
      i3_index_q <= i2_index_q;
      i3_id_q <= i2_id_q;
      i3_strobe_q <= data_strb;
      i3_clean_q <= i2_clean_q;
    end
  end

  // macro read, shared with the resume scan, which steps the read index through every line
  logic             scan_read_q;
  logic [IW-1:0]    scan_read_index_q;
  logic             scan_clean_q;

  assign read_enable = i1_fire | scan_active_q;
  assign read_address = i1_index_q;
  assign issue_valid = i1_valid_q;
  assign issue_index = i1_index_q;
  assign issue_fire = i1_fire;

  // write to the port
  assign data_valid = i2_valid_q;
  assign data_id = i2_id_q;
  assign data_address = {i2_ppn_q, i2_page_line_q, 6'd0};
  assign data_data = read_data;
  assign data_strb = read_written & ~(i2_clean_q ? '0 : read_acked);

  // entries
  logic [IW-1:0]    entry_line_q [ENTRIES];
  logic [STRB_W-1:0] entry_strobe_q [ENTRIES];
  logic [ENTRIES-1:0] entry_clean_q;
  logic [EPOCH_W-1:0] entry_epoch_q [ENTRIES];

  // every entry has its own clock gates
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic               epoch_clk;
    logic               entry_clk;
    logic [IW-1:0]      line_q;
    logic [STRB_W-1:0]  strobe_q;
    logic               clean_q;
    logic [EPOCH_W-1:0] epoch_q;

    clock_gate u_gate_epoch (
      .clk       (clk),
      .enable    (select && (id_free == ID_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (epoch_clk)
    );

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (i3_valid_q && (i3_id_q == ID_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge epoch_clk) begin
      epoch_q <= epoch;
    end

    always_ff @(posedge entry_clk) begin
      line_q <= i3_index_q;
      strobe_q <= i3_strobe_q;
      clean_q <= i3_clean_q;
    end

    assign entry_line_q[entry] = line_q;
    assign entry_strobe_q[entry] = strobe_q;
    assign entry_clean_q[entry] = clean_q;
    assign entry_epoch_q[entry] = epoch_q;
  end

  // response lookup and merge, in the cycle after the handshake
  logic             b_entry;
  logic             b_commit;
  logic             b_okay;
  logic [IW-1:0]    b_line;
  logic [STRB_W-1:0] b_strobe;
  logic             b_clean;
  logic [ENTRIES-1:0] b_onehot;

  always_comb begin
    b_onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      b_onehot[entry] = b_valid & (b_id == ID_W'(entry)) & aw_done_q[entry];
    end
    b_entry = |b_onehot;
    b_line = '0;
    b_strobe = '0;
    b_clean = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (b_onehot[entry]) begin
        b_line = b_line | entry_line_q[entry];
        b_strobe = b_strobe | entry_strobe_q[entry];
        b_clean = b_clean | entry_clean_q[entry];
      end
    end
  end

  assign b_okay = b_resp == RESP_OKAY;
  assign b_commit = b_valid & (b_id == COMMIT_ID);

  // the first acknowledgment of a clean row writes the whole row
  assign ack_write_enable = b_entry & b_okay;
  assign ack_write_address = b_line;
  assign ack_write_data = b_clean ? b_strobe : '1;
  assign ack_write_mask = b_clean ? '1 : b_strobe;

  logic             ack_valid_q;
  logic [IW-1:0]    ack_index_q;
  logic             ack_okay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= b_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (b_entry) begin
      ack_index_q <= b_line;
      ack_okay_q <= b_okay;
    end
  end

  assign ack_event_valid = ack_valid_q;
  assign ack_event_index = ack_index_q;
  assign ack_event_okay = ack_okay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= (busy_q & ~b_onehot) | ((select ? {{(ENTRIES-1){1'b0}}, 1'b1} : '0) << id_free);
    end
  end

  // a response counts only after the address handshake of its write, one cycle or more before it
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        aw_done_q[entry] <= 1'b0;
      end else if (b_onehot[entry]) begin
        aw_done_q[entry] <= 1'b0;
      end else if (aw_done_valid && (aw_done_id == ID_W'(entry))) begin
        aw_done_q[entry] <= 1'b1;
      end
    end
  end

  // commit write
  logic             commit_armed_q;
  logic             commit_in_flight_q;
  logic             commit_aw_done_q;
  logic [EPOCH_W-1:0] commit_epoch_q;
  logic             commit_ready_q;
  logic [PA_W-1:0]  commit_address_q;
  logic [STRB_W-1:0] commit_strb_q;
  logic [SEQUENCE_W-1:0] commit_sequence_q;
  logic             commit_done_q;
  logic             commit_okay;
  logic             commit_error;
  logic [VA_W-4:0]  commit_flag;

  assign commit_flag = slot_flag_word[commit_slot];
  assign commit_okay = b_commit & commit_aw_done_q & b_okay;
  assign commit_error = b_commit & commit_aw_done_q & !b_okay;

  always_ff @(posedge clk) begin
    commit_ready_q <= flag_ready[commit_slot];
    commit_address_q <= {flag_ppn[commit_slot], commit_flag[PAGE_OFFSET_W-4:3], 6'd0};
    commit_strb_q <= {{(STRB_W-8){1'b0}}, 8'hff} << {commit_flag[2:0], 3'd0};
    commit_sequence_q <= slot_sequence[commit_slot];
  end

  assign commit_write_valid = (commit_armed_q | commit_request) & commit_ready_q & flag_ready[commit_slot]
                              & !commit_in_flight_q & !commit_stop & !flush_block;
  assign commit_write_address = commit_address_q;
  assign commit_write_data = {8{{(64-SEQUENCE_W){1'b0}}, commit_sequence_q}};
  assign commit_write_strb = commit_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_armed_q <= 1'b0;
      commit_in_flight_q <= 1'b0;
      commit_aw_done_q <= 1'b0;
      commit_done_q <= 1'b0;
    end else begin
      if (commit_write_take) begin
        commit_armed_q <= 1'b0;
      end else if (commit_request || commit_error) begin
        commit_armed_q <= 1'b1;
      end
      if (commit_write_take) begin
        commit_in_flight_q <= 1'b1;
      end else if (commit_okay || commit_error) begin
        commit_in_flight_q <= 1'b0;
      end
      commit_done_q <= commit_okay;
      if (commit_okay || commit_error) begin
        commit_aw_done_q <= 1'b0;
      end else if (aw_done_valid && (aw_done_id == COMMIT_ID)) begin
        commit_aw_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_write_take) begin
      commit_epoch_q <= epoch;
    end
  end

  assign commit_release = commit_okay;
  assign commit_done = commit_done_q;
  assign commit_in_flight = commit_in_flight_q;

  // tile drain
  logic [TILE_SLOTS-1:0] last_merged_q;
  logic [TILE_SLOTS-1:0] drained_q;
  logic             drain_valid_q;
  logic [TILE_SLOT_W-1:0] drain_slot_q;
  logic             drain_pick_valid;
  logic [TILE_SLOT_W-1:0] drain_pick;
  logic [TILE_SLOT_W-1:0] drain_candidate_slot;

  always_comb begin
    drain_pick_valid = 1'b0;
    drain_pick = '0;
    for (int offset = TILE_SLOTS - 1; offset >= 0; offset--) begin
      drain_candidate_slot = commit_slot + TILE_SLOT_W'(offset);
      if (slot_open[drain_candidate_slot] && last_merged_q[drain_candidate_slot]
          && !slot_pending[drain_candidate_slot] && !drained_q[drain_candidate_slot]) begin
        drain_pick_valid = 1'b1;
        drain_pick = drain_candidate_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      if (!rst_n) begin
        last_merged_q[slot] <= 1'b0;
        drained_q[slot] <= 1'b0;
      end else if (slot_allocate && (slot_allocate_index == TILE_SLOT_W'(slot))) begin
        last_merged_q[slot] <= 1'b0;
        drained_q[slot] <= 1'b0;
      end else begin
        if (last_merged_valid && (last_merged_slot == TILE_SLOT_W'(slot))) begin
          last_merged_q[slot] <= 1'b1;
        end
        if (drain_pick_valid && (drain_pick == TILE_SLOT_W'(slot))) begin
          drained_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      drain_slot_q <= '0;
    end else begin
      drain_valid_q <= drain_pick_valid;
      drain_slot_q <= drain_pick;
    end
  end

  assign drain_valid = drain_valid_q;
  assign drain_slot = drain_slot_q;

  // errors
  assign error_valid = (b_entry & !b_okay) | commit_error;
  assign error_commit = commit_error;
  assign error_index = b_line;
  assign error_commit_line = commit_flag[VA_W-4:3];

  // resume scan over every line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active_q <= 1'b0;
      scan_read_q <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active_q <= 1'b1;
      end else if (scan_active_q && (i1_index_q == IW'(BUFFER_LINES - 1))) begin
        scan_active_q <= 1'b0;
      end
      scan_read_q <= scan_active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active_q) begin
      scan_read_index_q <= i1_index_q;
      scan_clean_q <= issue_ack_clean;
    end
  end

  assign resume_update_valid = scan_read_q;
  assign resume_update_index = scan_read_index_q;
  assign resume_update_dirty = |(read_written & ~(scan_clean_q ? '0 : read_acked));
  assign scan_done = scan_read_q & (scan_read_index_q == IW'(BUFFER_LINES - 1));

  // flush and idle
  logic             old_epoch_q;
  logic [ENTRIES-1:0] entry_old;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_old[entry] = busy_q[entry] & (entry_epoch_q[entry] != epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_epoch_q <= 1'b0;
    end else begin
      old_epoch_q <= (|entry_old) | (commit_in_flight_q & (commit_epoch_q != epoch));
    end
  end

  assign old_epoch_in_flight = old_epoch_q;
  assign tracker_empty = !(|busy_q) & !commit_in_flight_q & !i1_valid_q & !i2_valid_q & !i3_valid_q;

endmodule
