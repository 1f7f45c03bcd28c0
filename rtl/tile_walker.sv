module tile_walker
  import wdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [CHANNEL_DESC_W-1:0] desc_data,

  input  logic                   emit_allow,
  output logic                   line_valid,
  output logic [LINE_ADDR_W-1:0] line_address,
  output logic [TILE_SLOT_W-1:0] line_slot,
  output logic                   line_last,
  output logic                   walker_busy,

  output logic                   slot_allocate,
  output logic [TILE_SLOT_W-1:0] slot_allocate_index,
  output logic [TILE_SLOTS-1:0]  slot_open,
  output logic [VA_W-4:0]        slot_flag_word [TILE_SLOTS],
  output logic [SEQUENCE_W-1:0]  slot_sequence [TILE_SLOTS],
  output logic [TILE_SLOT_W-1:0] commit_slot,
  input  logic                   commit_release,
  output logic [2:0]             open_tiles
);

  localparam int ROW_W = VA_W - 4;

  // descriptor input register
  logic              desc_in_valid_q;
  descriptor_t       desc_in_q;
  logic              desc_ready_q;

  // tile slots
  descriptor_t       slot_desc_q [TILE_SLOTS];
  logic [SEQUENCE_W-1:0] slot_sequence_q [TILE_SLOTS];
  logic [TILE_SLOT_W:0] alloc_ptr_q;
  logic [TILE_SLOT_W:0] walk_ptr_q;
  logic [TILE_SLOT_W:0] commit_ptr_q;
  logic [SEQUENCE_W-1:0] sequence_q;

  logic [TILE_SLOT_W:0] alloc_count;
  logic              allocate;
  logic [TILE_SLOT_W:0] alloc_count_d;
  logic              desc_in_valid_d;

  assign alloc_count = alloc_ptr_q - commit_ptr_q;
  assign allocate = desc_in_valid_q & (alloc_count != TILE_SLOTS[TILE_SLOT_W:0]);
  assign desc_in_valid_d = (desc_in_valid_q & !allocate) | (desc_valid & desc_ready_q);
  assign alloc_count_d = alloc_count + (allocate ? 3'd1 : 3'd0) - (commit_release ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_in_valid_q <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      desc_in_valid_q <= desc_in_valid_d;
      desc_ready_q <= (alloc_count_d + (desc_in_valid_d ? 3'd1 : 3'd0)) < 3'(TILE_SLOTS);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready_q) begin
      desc_in_q <= descriptor_t'(desc_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr_q <= '0;
      commit_ptr_q <= '0;
      sequence_q <= SEQUENCE_W'(1);
    end else begin
      if (allocate) begin
        alloc_ptr_q <= alloc_ptr_q + 1'b1;
        sequence_q <= sequence_q + 1'b1;
      end
      if (commit_release) begin
        commit_ptr_q <= commit_ptr_q + 1'b1;
      end
    end
  end

  // slot contents are guarded by the pointers
  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_desc_q[alloc_ptr_q[TILE_SLOT_W-1:0]] <= desc_in_q;
      slot_sequence_q[alloc_ptr_q[TILE_SLOT_W-1:0]] <= sequence_q;
    end
  end

  // row generator
  logic              gen_active_q;
  logic [TILE_SLOT_W-1:0] gen_slot_q;
  logic [ROW_W-1:0]  row_q;
  logic [ROW_W-1:0]  plane_q;
  logic [ROW_W-1:0]  block_q;
  logic [7:0]        index1_q;
  logic [7:0]        index2_q;
  logic [7:0]        index3_q;
  logic [8:0]        row_len_m1_q;
  logic [7:0]        count1_m1_q;
  logic [7:0]        count2_m1_q;
  logic [7:0]        count3_m1_q;
  logic [19:0]       stride1_q;
  logic [19:0]       stride2_q;
  logic [19:0]       stride3_q;

  // row register between generator and emitter
  logic              row_valid_q;
  logic [LINE_ADDR_W-1:0] row_line_q;
  logic [7:0]        row_lines_m1_q;
  logic [TILE_SLOT_W-1:0] row_slot_q;
  logic              row_last_q;

  // line emitter
  logic              emit_active_q;
  logic [LINE_ADDR_W-1:0] emit_line_q;
  logic [7:0]        emit_left_q;
  logic [TILE_SLOT_W-1:0] emit_slot_q;
  logic              emit_last_row_q;

  logic              emit_fire;
  logic              emit_done;
  logic              row_take;
  logic              row_free;
  logic              gen_step;
  logic              gen_last_row;
  logic              pending_walk;
  logic [TILE_SLOT_W:0] walk_next;
  logic              next_pending;
  logic              gen_load;
  logic [TILE_SLOT_W-1:0] load_slot;
  logic [7:0]        row_lines_m1;

  assign emit_fire = emit_active_q & emit_allow;
  assign emit_done = emit_fire & (emit_left_q == 8'd0);
  assign row_take = row_valid_q & (!emit_active_q | emit_done);
  assign row_free = !row_valid_q | row_take;
  assign gen_step = gen_active_q & row_free;
  assign gen_last_row = (index1_q == count1_m1_q) & (index2_q == count2_m1_q) & (index3_q == count3_m1_q);

  assign pending_walk = walk_ptr_q != alloc_ptr_q;
  assign walk_next = walk_ptr_q + 1'b1;
  assign next_pending = walk_next != alloc_ptr_q;

  // start a tile when idle, or chain the next one after the last row
  assign gen_load = (!gen_active_q & pending_walk) | (gen_step & gen_last_row & next_pending);
  assign load_slot = gen_active_q ? walk_next[TILE_SLOT_W-1:0] : walk_ptr_q[TILE_SLOT_W-1:0];

  assign row_lines_m1 = 8'(({8'd0, row_q[1:0]} + {1'b0, row_len_m1_q}) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active_q <= 1'b0;
      walk_ptr_q <= '0;
    end else begin
      if (gen_step && gen_last_row) begin
        walk_ptr_q <= walk_next;
      end
      if (gen_load) begin
        gen_active_q <= 1'b1;
      end else if (gen_step && gen_last_row) begin
        gen_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gen_load) begin
      gen_slot_q <= load_slot;
      row_q <= slot_desc_q[load_slot].base;
      plane_q <= slot_desc_q[load_slot].base;
      block_q <= slot_desc_q[load_slot].base;
      index1_q <= '0;
      index2_q <= '0;
      index3_q <= '0;
      row_len_m1_q <= slot_desc_q[load_slot].row_len_m1;
      count1_m1_q <= slot_desc_q[load_slot].count1_m1;
      count2_m1_q <= slot_desc_q[load_slot].count2_m1;
      count3_m1_q <= slot_desc_q[load_slot].count3_m1;
      stride1_q <= slot_desc_q[load_slot].stride1;
      stride2_q <= slot_desc_q[load_slot].stride2;
      stride3_q <= slot_desc_q[load_slot].stride3;
    end else if (gen_step) begin
      if (index1_q != count1_m1_q) begin
        index1_q <= index1_q + 1'b1;
        row_q <= row_q + ROW_W'(stride1_q);
      end else if (index2_q != count2_m1_q) begin
        index1_q <= '0;
        index2_q <= index2_q + 1'b1;
        plane_q <= plane_q + ROW_W'(stride2_q);
        row_q <= plane_q + ROW_W'(stride2_q);
      end else if (index3_q != count3_m1_q) begin
        index1_q <= '0;
        index2_q <= '0;
        index3_q <= index3_q + 1'b1;
        block_q <= block_q + ROW_W'(stride3_q);
        plane_q <= block_q + ROW_W'(stride3_q);
        row_q <= block_q + ROW_W'(stride3_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else if (gen_step) begin
      row_valid_q <= 1'b1;
    end else if (row_take) begin
      row_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_step) begin
      row_line_q <= row_q[ROW_W-1:2];
      row_lines_m1_q <= row_lines_m1;
      row_slot_q <= gen_slot_q;
      row_last_q <= gen_last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_active_q <= 1'b0;
    end else if (row_take) begin
      emit_active_q <= 1'b1;
    end else if (emit_done) begin
      emit_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      emit_line_q <= row_line_q;
      emit_left_q <= row_lines_m1_q;
      emit_slot_q <= row_slot_q;
      emit_last_row_q <= row_last_q;
    end else if (emit_fire) begin
      emit_line_q <= emit_line_q + 1'b1;
      emit_left_q <= emit_left_q - 1'b1;
    end
  end

  // emitted line register
  logic              line_valid_q;
  logic [LINE_ADDR_W-1:0] line_address_q;
  logic [TILE_SLOT_W-1:0] line_slot_q;
  logic              line_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= emit_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_fire) begin
      line_address_q <= emit_line_q;
      line_slot_q <= emit_slot_q;
      line_last_q <= emit_last_row_q & (emit_left_q == 8'd0);
    end
  end

  assign desc_ready = desc_ready_q;
  assign line_valid = line_valid_q;
  assign line_address = line_address_q;
  assign line_slot = line_slot_q;
  assign line_last = line_last_q;
  assign walker_busy = gen_active_q | row_valid_q | emit_active_q | pending_walk;

  assign slot_allocate = allocate;
  assign slot_allocate_index = alloc_ptr_q[TILE_SLOT_W-1:0];
  assign commit_slot = commit_ptr_q[TILE_SLOT_W-1:0];
  assign open_tiles = alloc_count;

  logic [TILE_SLOT_W-1:0] slot_distance [TILE_SLOTS];

  always_comb begin
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      slot_flag_word[slot] = slot_desc_q[slot].flag_word;
      slot_sequence[slot] = slot_sequence_q[slot];
      slot_distance[slot] = TILE_SLOT_W'(slot) - commit_ptr_q[TILE_SLOT_W-1:0];
      slot_open[slot] = {1'b0, slot_distance[slot]} < alloc_count;
    end
  end

endmodule
