module combine_buffer
  import wdma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // beat and its lookahead entry
  input  logic                    beat_valid,
  input  logic [DATA_W-1:0]       beat_data,
  input  logic [STRB_W-1:0]       beat_strb,
  input  logic                    head_valid,
  input  logic [LINE_ADDR_W-1:0]  head_line,
  input  logic [PPN_W-1:0]        head_ppn,
  input  logic [TILE_SLOT_W-1:0]  head_slot,
  input  logic                    head_last,
  input  logic                    head_fault,
  output logic                    beat_take,

  input  logic                    flush,
  input  logic                    resume_clear,

  // translation again
  output logic                    retranslate_valid,
  output logic [LINE_INDEX_W-1:0] retranslate_index,
  input  logic                    engine_line_busy,
  input  logic [LINE_INDEX_W-1:0] engine_line_index,
  input  logic [LINE_INDEX_W-1:0] tag_index,
  output logic [LINE_ADDR_W-1:0]  tag_line,
  input  logic                    line_result_valid,
  input  logic [LINE_INDEX_W-1:0] line_result_index,
  input  logic [PPN_W-1:0]        line_result_ppn,
  input  logic                    line_result_fault,

  // issue
  output logic [BUFFER_LINES-1:0] eligible,
  input  logic                    issue_valid,
  input  logic [LINE_INDEX_W-1:0] issue_index,
  input  logic                    issue_fire,
  output logic [PPN_W-1:0]        issue_ppn,
  output logic [PAGE_OFFSET_W-7:0] issue_page_line,
  output logic                    issue_ack_clean,
  input  logic                    read_enable,
  input  logic [LINE_INDEX_W-1:0] read_address,
  output logic [DATA_W-1:0]       read_data,
  output logic [STRB_W-1:0]       read_written,
  output logic [STRB_W-1:0]       read_acked,

  // acknowledgment
  input  logic                    ack_write_enable,
  input  logic [LINE_INDEX_W-1:0] ack_write_address,
  input  logic [STRB_W-1:0]       ack_write_data,
  input  logic [STRB_W-1:0]       ack_write_mask,
  input  logic                    ack_event_valid,
  input  logic [LINE_INDEX_W-1:0] ack_event_index,
  input  logic                    ack_event_okay,

  // resume
  input  logic                    resume_update_valid,
  input  logic [LINE_INDEX_W-1:0] resume_update_index,
  input  logic                    resume_update_dirty,

  // tile drain
  output logic                    last_merged_valid,
  output logic [TILE_SLOT_W-1:0]  last_merged_slot,
  output logic [TILE_SLOTS-1:0]   slot_pending
);

  localparam int LINES = BUFFER_LINES;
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

  // line state
  logic [LINES-1:0] valid_q;
  logic [LINES-1:0] open_q;
  logic [LINES-1:0] tail_q;
  logic [LINES-1:0] dirty_q;
  logic [LINES-1:0] full_q;
  logic [LINES-1:0] in_flight_q;
  logic [LINES-1:0] error_q;
  logic [LINES-1:0] faulted_q;
  logic [LINES-1:0] xlat_valid_q;
  logic [LINES-1:0] has_older_q;
  logic [LINES-1:0] ack_clean_q;
  logic [LINE_ADDR_W-1:0] tag_q [LINES];
  logic [PPN_W-1:0] ppn_q [LINES];
  logic [TILE_SLOT_W-1:0] slot_q [LINES];
  logic [IW-1:0]    older_q [LINES];

  // lookup stage registers
  logic             l2_valid_q;
  logic [LINES-1:0] l2_hit_q;
  logic             l2_forward_q;
  logic             l2_bytes_q;
  logic [DATA_W-1:0] l2_data_q;
  logic [STRB_W-1:0] l2_strb_q;
  logic [LINE_ADDR_W-1:0] l2_line_q;
  logic [PPN_W-1:0] l2_ppn_q;
  logic [TILE_SLOT_W-1:0] l2_slot_q;
  logic             l2_last_q;
  logic             l2_xlat_q;
  logic             l2_fault_q;

  // merge stage registers
  logic             m_valid_q;
  logic             m_bytes_q;
  logic             m_alloc_q;
  logic [IW-1:0]    m_target_q;
  logic [DATA_W-1:0] m_data_q;
  logic [STRB_W-1:0] m_strb_q;
  logic [TILE_SLOT_W-1:0] m_slot_q;
  logic             m_last_q;

  // allocation head
  logic             head_line_valid_q;
  logic [IW-1:0]    head_line_q;
  logic [7:0]       avail_count_q;
  logic             pressure_q;

  // first stage: compare against the newest line of each address
  logic             stall;
  logic             pair;
  logic [LINES-1:0] hit_d;
  logic             forward_d;

  // an allocation waits for a translation result, because both write the shared ppn bus
  assign stall = l2_valid_q & l2_bytes_q & (!head_line_valid_q | line_result_valid);
  assign pair = beat_valid & head_valid & !stall;
  assign beat_take = pair;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      hit_d[line] = valid_q[line] & tail_q[line] & (tag_q[line] == head_line);
    end
  end

  assign forward_d = l2_valid_q & l2_bytes_q & (l2_line_q == head_line);

  logic [LINES-1:0] m_target_onehot;

  always_comb begin
    m_target_onehot = '0;
    m_target_onehot[m_target_q] = m_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
      l2_forward_q <= 1'b0;
      l2_xlat_q <= 1'b0;
    end else if (stall) begin
      // the forwarding source leaves the merge stage, so its line becomes the hit
      if (l2_forward_q) begin
        l2_hit_q <= m_target_onehot;
      end
      l2_forward_q <= 1'b0;
      if (flush) begin
        l2_xlat_q <= 1'b0;
      end
    end else begin
      l2_valid_q <= pair;
      if (pair) begin
        l2_hit_q <= hit_d;
        l2_forward_q <= forward_d;
        l2_xlat_q <= !head_fault & !flush;
      end
    end
  end

  logic l2_clk;
  logic m_clk;

  clock_gate u_gate_lookup (
    .clk       (clk),
    .enable    (pair),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      l2_bytes_q <= |beat_strb;
      l2_strb_q <= beat_strb;
      l2_line_q <= head_line;
      l2_ppn_q <= head_ppn;
      l2_slot_q <= head_slot;
      l2_last_q <= head_last;
    end
  end

  // resume turns a faulted beat in lookup into an untranslated one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fault_q <= 1'b0;
    end else if (pair) begin
      l2_fault_q <= head_fault & !resume_clear;
    end else if (resume_clear) begin
      l2_fault_q <= 1'b0;
    end
  end

  // second stage: merge or allocate
  logic [LINES-1:0] hit_live;
  logic             hit_any;
  logic             hit_open;
  logic             hit_slot_match;
  logic [IW-1:0]    hit_index;
  logic [IW-1:0]    target;
  logic             target_valid;
  logic             target_open;
  logic             target_slot_match;
  logic             issue_block;
  logic             merge;
  logic             alloc;
  logic             link;
  logic [LINES-1:0] close_onehot;

  always_comb begin
    hit_live = l2_hit_q & valid_q & tail_q;
    hit_any = |hit_live;
    hit_open = |(hit_live & open_q);
    hit_slot_match = 1'b0;
    hit_index = '0;
    for (int line = 0; line < LINES; line++) begin
      if (l2_hit_q[line]) begin
        hit_index = hit_index | IW'(line);
        if (slot_q[line] == l2_slot_q) begin
          hit_slot_match = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (l2_forward_q) begin
      target = m_target_q;
      target_valid = 1'b1;
      target_open = 1'b1;
      target_slot_match = m_slot_q == l2_slot_q;
      close_onehot = m_target_onehot;
    end else begin
      target = hit_index;
      target_valid = hit_any;
      target_open = hit_open;
      target_slot_match = hit_slot_match;
      close_onehot = hit_live;
    end
  end

  // a line chosen for issue in the last cycle is closed before its state shows it
  assign issue_block = issue_valid & (issue_index == target);
  assign merge = l2_valid_q & l2_bytes_q & target_valid & target_open & target_slot_match & !issue_block;
  assign alloc = l2_valid_q & l2_bytes_q & !merge & !stall;
  assign link = alloc & target_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
    end else begin
      m_valid_q <= l2_valid_q & !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_valid_q && !stall) begin
      m_bytes_q <= l2_bytes_q;
      m_alloc_q <= alloc;
      m_target_q <= merge ? target : head_line_q;
      m_strb_q <= l2_strb_q;
      m_slot_q <= l2_slot_q;
      m_last_q <= l2_last_q;
    end
  end

  clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (l2_valid_q & !stall),
    .scan_en   (scan_en),
    .gated_clk (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_data_q <= l2_data_q;
  end

  // merge stage: macro writes and full detection
  logic             m_write;
  logic             streak_valid_q;
  logic [IW-1:0]    streak_line_q;
  logic [STRB_W-1:0] streak_mask_q;
  logic             streak_exact_q;
  logic [STRB_W-1:0] streak_mask_d;
  logic             streak_exact_d;
  logic             full_set;

  assign m_write = m_valid_q & m_bytes_q;

  always_comb begin
    if (m_alloc_q) begin
      streak_mask_d = m_strb_q;
      streak_exact_d = 1'b1;
    end else if (streak_valid_q && (streak_line_q == m_target_q)) begin
      streak_mask_d = streak_mask_q | m_strb_q;
      streak_exact_d = streak_exact_q;
    end else begin
      streak_mask_d = m_strb_q;
      streak_exact_d = 1'b0;
    end
  end

  assign full_set = m_write & streak_exact_d & (&streak_mask_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak_valid_q <= 1'b0;
    end else if (m_write) begin
      streak_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (m_write) begin
      streak_line_q <= m_target_q;
      streak_mask_q <= streak_mask_d;
      streak_exact_q <= streak_exact_d;
    end
  end

  assign last_merged_valid = m_valid_q & m_last_q;
  assign last_merged_slot = m_slot_q;

  // line release, one per cycle
  // the line is chosen in one cycle and released in the next if it still qualifies, so a
  // beat that reaches it in between keeps it and its link stays valid
  logic [LINES-1:0] busy_free;
  logic [LINES-1:0] free_candidate;
  logic [LINES-1:0] free_choice;
  logic             free_choice_valid;
  logic [IW-1:0]    free_choice_index;
  logic             free_chosen_q;
  logic [IW-1:0]    free_chosen_index_q;
  logic             free_valid;
  logic [IW-1:0]    free_index;

  assign busy_free = (l2_valid_q ? l2_hit_q : '0) | m_target_onehot;
  assign free_candidate = valid_q & ~open_q & ~dirty_q & ~in_flight_q & ~error_q & ~faulted_q & ~busy_free;

  always_comb begin
    free_choice = free_candidate;
    if (free_chosen_q) begin
      free_choice[free_chosen_index_q] = 1'b0;
    end
  end

  assign {free_choice_valid, free_choice_index} = first_one(free_choice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_chosen_q <= 1'b0;
      free_chosen_index_q <= '0;
    end else begin
      free_chosen_q <= free_choice_valid;
      free_chosen_index_q <= free_choice_index;
    end
  end

  assign free_valid = free_chosen_q & free_candidate[free_chosen_index_q];
  assign free_index = free_chosen_index_q;

  // allocation head
  logic [LINES-1:0] avail;
  logic             avail_any;
  logic [IW-1:0]    avail_index;
  logic             head_load;
  logic [7:0]       avail_count_d;

  always_comb begin
    avail = ~valid_q;
    if (head_line_valid_q) begin
      avail[head_line_q] = 1'b0;
    end
  end

  assign {avail_any, avail_index} = first_one(avail);
  assign head_load = alloc | !head_line_valid_q;

  // at most one line is released and one allocated in a cycle
  assign avail_count_d = avail_count_q + (free_valid ? 8'd1 : 8'd0) - (alloc ? 8'd1 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_line_valid_q <= 1'b0;
      head_line_q <= '0;
      avail_count_q <= 8'(LINES);
      pressure_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_line_valid_q <= avail_any;
        head_line_q <= avail_index;
      end
      avail_count_q <= avail_count_d;
      pressure_q <= avail_count_q < 8'(PRESSURE_LINES);
    end
  end

  // flag state of each line
  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (!rst_n) begin
        valid_q[line] <= 1'b0;
        open_q[line] <= 1'b0;
        tail_q[line] <= 1'b0;
        dirty_q[line] <= 1'b0;
        full_q[line] <= 1'b0;
        in_flight_q[line] <= 1'b0;
        error_q[line] <= 1'b0;
        faulted_q[line] <= 1'b0;
        xlat_valid_q[line] <= 1'b0;
        has_older_q[line] <= 1'b0;
        ack_clean_q[line] <= 1'b0;
      end else if (alloc && (head_line_q == IW'(line))) begin
        valid_q[line] <= 1'b1;
        open_q[line] <= 1'b1;
        tail_q[line] <= 1'b1;
        dirty_q[line] <= 1'b1;
        full_q[line] <= 1'b0;
        in_flight_q[line] <= 1'b0;
        error_q[line] <= 1'b0;
        faulted_q[line] <= l2_fault_q & !resume_clear;
        xlat_valid_q[line] <= l2_xlat_q & !flush;
        has_older_q[line] <= link;
        ack_clean_q[line] <= 1'b1;
      end else begin
        if (free_valid && (free_index == IW'(line))) begin
          valid_q[line] <= 1'b0;
          tail_q[line] <= 1'b0;
        end
        if ((link && close_onehot[line])
            || (issue_fire && (issue_index == IW'(line)))
            || (last_merged_valid && (slot_q[line] == m_slot_q))) begin
          open_q[line] <= 1'b0;
        end
        if (link && close_onehot[line]) begin
          tail_q[line] <= 1'b0;
        end
        if (full_set && (m_target_q == IW'(line))) begin
          full_q[line] <= 1'b1;
        end
        if (issue_fire && (issue_index == IW'(line))) begin
          dirty_q[line] <= 1'b0;
          full_q[line] <= 1'b0;
          in_flight_q[line] <= 1'b1;
        end
        if (ack_event_valid && (ack_event_index == IW'(line))) begin
          in_flight_q[line] <= 1'b0;
          if (ack_event_okay) begin
            ack_clean_q[line] <= 1'b0;
          end else begin
            error_q[line] <= 1'b1;
          end
        end
        if (resume_update_valid && (resume_update_index == IW'(line)) && error_q[line]) begin
          error_q[line] <= 1'b0;
          dirty_q[line] <= resume_update_dirty;
        end
        if (flush) begin
          xlat_valid_q[line] <= 1'b0;
        end else if (resume_clear && faulted_q[line]) begin
          faulted_q[line] <= 1'b0;
          xlat_valid_q[line] <= 1'b0;
        end else if (line_result_valid && (line_result_index == IW'(line))) begin
          faulted_q[line] <= line_result_fault;
          xlat_valid_q[line] <= !line_result_fault;
        end
        if (free_valid && has_older_q[line] && (older_q[line] == free_index)) begin
          has_older_q[line] <= 1'b0;
        end
      end
    end
  end

  // address fields, gated per line
  logic             result_write;
  logic [PPN_W-1:0] ppn_write;

  assign result_write = line_result_valid & !line_result_fault & !flush;
  assign ppn_write = alloc ? l2_ppn_q : line_result_ppn;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic                   alloc_here;
    logic                   result_here;
    logic                   tag_clk;
    logic                   ppn_clk;
    logic [LINE_ADDR_W-1:0] line_tag_q;
    logic [PPN_W-1:0]       line_ppn_q;
    logic [TILE_SLOT_W-1:0] line_slot_q;
    logic [IW-1:0]          line_older_q;

    assign alloc_here = alloc & (head_line_q == IW'(line));
    assign result_here = result_write & (line_result_index == IW'(line));

    clock_gate u_gate_tag (
      .clk       (clk),
      .enable    (alloc_here),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    clock_gate u_gate_ppn (
      .clk       (clk),
      .enable    (alloc_here | result_here),
      .scan_en   (scan_en),
      .gated_clk (ppn_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_tag_q <= l2_line_q;
      line_slot_q <= l2_slot_q;
      line_older_q <= target;
    end

    always_ff @(posedge ppn_clk) begin
      line_ppn_q <= ppn_write;
    end

    assign tag_q[line] = line_tag_q;
    assign ppn_q[line] = line_ppn_q;
    assign slot_q[line] = line_slot_q;
    assign older_q[line] = line_older_q;
  end

  // issue eligibility, registered
  logic [LINES-1:0] busy_issue;
  logic [LINES-1:0] eligible_q;

  assign busy_issue = (pair ? hit_d : '0) | (l2_valid_q ? l2_hit_q : '0) | m_target_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= valid_q & dirty_q & xlat_valid_q & ~faulted_q & ~has_older_q & ~in_flight_q
                    & (full_q | ~open_q | {LINES{pressure_q}}) & ~busy_issue;
    end
  end

  assign eligible = eligible_q;

  // next line to translate again
  logic [LINES-1:0] retranslate_candidate;
  logic             retranslate_valid_q;
  logic [IW-1:0]    retranslate_index_q;

  logic [LINES-1:0] retranslate_need_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retranslate_need_q <= '0;
    end else begin
      retranslate_need_q <= valid_q & dirty_q & ~xlat_valid_q & ~faulted_q & ~{LINES{flush}};
    end
  end

  // the registered need can be a cycle old, which at worst translates a line twice
  always_comb begin
    retranslate_candidate = retranslate_need_q;
    if (engine_line_busy) begin
      retranslate_candidate[engine_line_index] = 1'b0;
    end
  end

  logic             retranslate_any;
  logic [IW-1:0]    retranslate_first;

  assign {retranslate_any, retranslate_first} = first_one(retranslate_candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retranslate_valid_q <= 1'b0;
      retranslate_index_q <= '0;
    end else begin
      retranslate_valid_q <= retranslate_any & !flush;
      retranslate_index_q <= retranslate_first;
    end
  end

  assign retranslate_valid = retranslate_valid_q;
  assign retranslate_index = retranslate_index_q;
  assign tag_line = tag_q[tag_index];

  // drain
  logic [LINES-1:0] pending;

  always_comb begin
    pending = valid_q & (dirty_q | in_flight_q | error_q | faulted_q);
    slot_pending = '0;
    for (int line = 0; line < LINES; line++) begin
      if (pending[line]) begin
        slot_pending[slot_q[line]] = 1'b1;
      end
    end
  end

  // issue read of line fields
  assign issue_ppn = ppn_q[issue_index];
  assign issue_page_line = tag_q[issue_index][PAGE_OFFSET_W-7:0];
  assign issue_ack_clean = ack_clean_q[issue_index];

  // line macros, byte lane group k in macro k
  logic [STRB_W-1:0] written_data;
  logic [STRB_W-1:0] written_mask;

  assign written_data = m_alloc_q ? m_strb_q : '1;
  assign written_mask = m_alloc_q ? '1 : m_strb_q;

  logic [7:0] lane_write;
  logic [63:0] lane_mask [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_write[lane] = m_write & (|m_strb_q[lane * 8 +: 8]);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        lane_mask[lane][bit_index] = m_strb_q[lane * 8 + bit_index / 8];
      end
    end
  end

  sram_2p_128x64 u_data0 (
    .clk           (clk),
    .write_enable  (lane_write[0]),
    .write_address (m_target_q),
    .write_data    (m_data_q[63:0]),
    .write_mask    (lane_mask[0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  sram_2p_128x64 u_data1 (
    .clk           (clk),
    .write_enable  (lane_write[1]),
    .write_address (m_target_q),
    .write_data    (m_data_q[127:64]),
    .write_mask    (lane_mask[1]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  sram_2p_128x64 u_data2 (
    .clk           (clk),
    .write_enable  (lane_write[2]),
    .write_address (m_target_q),
    .write_data    (m_data_q[191:128]),
    .write_mask    (lane_mask[2]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  sram_2p_128x64 u_data3 (
    .clk           (clk),
    .write_enable  (lane_write[3]),
    .write_address (m_target_q),
    .write_data    (m_data_q[255:192]),
    .write_mask    (lane_mask[3]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  sram_2p_128x64 u_data4 (
    .clk           (clk),
    .write_enable  (lane_write[4]),
    .write_address (m_target_q),
    .write_data    (m_data_q[319:256]),
    .write_mask    (lane_mask[4]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256])
  );

  sram_2p_128x64 u_data5 (
    .clk           (clk),
    .write_enable  (lane_write[5]),
    .write_address (m_target_q),
    .write_data    (m_data_q[383:320]),
    .write_mask    (lane_mask[5]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[383:320])
  );

  sram_2p_128x64 u_data6 (
    .clk           (clk),
    .write_enable  (lane_write[6]),
    .write_address (m_target_q),
    .write_data    (m_data_q[447:384]),
    .write_mask    (lane_mask[6]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[447:384])
  );

  sram_2p_128x64 u_data7 (
    .clk           (clk),
    .write_enable  (lane_write[7]),
    .write_address (m_target_q),
    .write_data    (m_data_q[511:448]),
    .write_mask    (lane_mask[7]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[511:448])
  );

  // the allocating beat is the first write of a written-mask row, so it writes the whole row
  sram_2p_128x64 u_written_mask (
    .clk           (clk),
    .write_enable  (m_write),
    .write_address (m_target_q),
    .write_data    (written_data),
    .write_mask    (written_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_written)
  );

  sram_2p_128x64 u_acked_mask (
    .clk           (clk),
    .write_enable  (ack_write_enable),
    .write_address (ack_write_address),
    .write_data    (ack_write_data),
    .write_mask    (ack_write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_acked)
  );

endmodule
