module micro_tlb
  import wdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [ASID_W-1:0]      asid,
  input  logic                   asid_write,
  input  logic                   flush,
  input  logic [EPOCH_W-1:0]     epoch,
  input  logic                   resume_clear,

  // walker lines
  input  logic                   line_valid,
  input  logic [LINE_ADDR_W-1:0] line_address,
  input  logic [TILE_SLOT_W-1:0] line_slot,
  input  logic                   line_last,
  output logic                   emit_allow,

  // lookahead head
  output logic                   head_valid,
  output logic [LINE_ADDR_W-1:0] head_line,
  output logic [PPN_W-1:0]       head_ppn,
  output logic [TILE_SLOT_W-1:0] head_slot,
  output logic                   head_last,
  output logic                   head_fault,
  input  logic                   head_pop,

  // buffer lines to translate again
  input  logic                   retranslate_valid,
  input  logic [LINE_INDEX_W-1:0] retranslate_index,
  output logic                   engine_line_busy,
  output logic [LINE_INDEX_W-1:0] engine_line_index,
  output logic                   tag_request,
  input  logic [LINE_ADDR_W-1:0] tag_line,
  output logic                   line_result_valid,
  output logic [LINE_INDEX_W-1:0] line_result_index,
  output logic [PPN_W-1:0]       line_result_ppn,
  output logic                   line_result_fault,

  // commit flags
  input  logic                   slot_allocate,
  input  logic [TILE_SLOT_W-1:0] slot_allocate_index,
  input  logic [TILE_SLOTS-1:0]  slot_open,
  input  logic [VA_W-4:0]        slot_flag_word [TILE_SLOTS],
  input  logic [TILE_SLOT_W-1:0] commit_slot,
  input  logic                   commit_in_flight,
  output logic [TILE_SLOTS-1:0]  flag_ready,
  output logic [PPN_W-1:0]       flag_ppn [TILE_SLOTS],

  output logic                   fault_valid,
  output logic [LINE_ADDR_W-1:0] fault_line,

  // translation cache link
  output logic                   xlat_req_valid,
  input  logic                   xlat_req_ready,
  output logic [ASID_W-1:0]      xlat_req_asid,
  output logic [VPN_W-1:0]       xlat_req_vpn,
  input  logic                   xlat_resp_valid,
  input  logic [PPN_W-1:0]       xlat_resp_ppn,
  input  logic                   xlat_resp_fault,
  input  logic [EPOCH_W-1:0]     xlat_resp_epoch
);

  localparam int LA_W = 4;
  localparam int PAGE_LINE_W = PAGE_OFFSET_W - 6;

  typedef enum logic [1:0] {
    STATE_PENDING = 2'd0,
    STATE_READY   = 2'd1,
    STATE_FAULTED = 2'd2
  } xlat_state_e;

  typedef enum logic [2:0] {
    ENGINE_IDLE    = 3'd0,
    ENGINE_READ    = 3'd1,
    ENGINE_LOOKUP  = 3'd2,
    ENGINE_CHECK   = 3'd3,
    ENGINE_REQUEST = 3'd4,
    ENGINE_WAIT    = 3'd5
  } engine_state_e;

  typedef enum logic [1:0] {
    TARGET_LOOKAHEAD = 2'd0,
    TARGET_FLAG      = 2'd1,
    TARGET_LINE      = 2'd2
  } target_kind_e;

  // response input register
  logic              resp_valid_q;
  logic [PPN_W-1:0]  resp_ppn_q;
  logic              resp_fault_q;
  logic [EPOCH_W-1:0] resp_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
    end else begin
      resp_valid_q <= xlat_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xlat_resp_valid) begin
      resp_ppn_q <= xlat_resp_ppn;
      resp_fault_q <= xlat_resp_fault;
      resp_epoch_q <= xlat_resp_epoch;
    end
  end

  // tlb entries
  logic [UTLB_ENTRIES-1:0] tlb_valid_q;
  logic [VPN_W-1:0]  tlb_vpn_q [UTLB_ENTRIES];
  logic [PPN_W-1:0]  tlb_ppn_q [UTLB_ENTRIES];
  logic [3:0]        fill_ptr_q;
  logic              fill;
  logic [VPN_W-1:0]  fill_vpn;
  logic [UTLB_ENTRIES-1:0] entry_clk;

  for (genvar entry = 0; entry < UTLB_ENTRIES; entry++) begin : g_tlb_entry
    clock_gate u_gate_tlb (
      .clk       (clk),
      .enable    (fill && (fill_ptr_q == 4'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [VPN_W-1:0] entry_vpn_q;
    logic [PPN_W-1:0] entry_ppn_q;

    always_ff @(posedge entry_clk[entry]) begin
      entry_vpn_q <= fill_vpn;
      entry_ppn_q <= resp_ppn_q;
    end

    assign tlb_vpn_q[entry] = entry_vpn_q;
    assign tlb_ppn_q[entry] = entry_ppn_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_valid_q <= '0;
      fill_ptr_q <= '0;
    end else if (flush || asid_write) begin
      tlb_valid_q <= '0;
    end else if (fill) begin
      tlb_valid_q[fill_ptr_q] <= 1'b1;
      fill_ptr_q <= fill_ptr_q + 1'b1;
    end
  end

  // a flush or an ASID write ends every lookup and response of the old micro-TLB contents
  logic              tlb_clear;

  assign tlb_clear = flush | asid_write;

  // walker port lookup
  logic              walk_hit;
  logic [PPN_W-1:0]  walk_ppn;

  always_comb begin
    walk_hit = 1'b0;
    walk_ppn = '0;
    for (int entry = 0; entry < UTLB_ENTRIES; entry++) begin
      if (tlb_valid_q[entry] && (tlb_vpn_q[entry] == line_address[LINE_ADDR_W-1:PAGE_LINE_W])) begin
        walk_hit = 1'b1;
        walk_ppn = walk_ppn | tlb_ppn_q[entry];
      end
    end
  end

  // lookahead queue
  logic [LINE_ADDR_W-1:0] la_line_q [LOOKAHEAD_LINES];
  logic [PPN_W-1:0]  la_ppn_q [LOOKAHEAD_LINES];
  logic [TILE_SLOT_W-1:0] la_slot_q [LOOKAHEAD_LINES];
  logic [LOOKAHEAD_LINES-1:0] la_last_q;
  logic [1:0]        la_state_q [LOOKAHEAD_LINES];
  logic [LA_W-1:0]   la_write_ptr_q;
  logic [LA_W-1:0]   la_read_ptr_q;
  logic [4:0]        la_count_q;

  logic [4:0]        la_inflight;

  assign la_inflight = la_count_q + (line_valid ? 5'd1 : 5'd0);
  assign emit_allow = (la_inflight < 5'(LOOKAHEAD_LINES)) | ((la_inflight == 5'(LOOKAHEAD_LINES)) & head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la_write_ptr_q <= '0;
      la_read_ptr_q <= '0;
      la_count_q <= '0;
    end else begin
      if (line_valid) begin
        la_write_ptr_q <= la_write_ptr_q + 1'b1;
      end
      if (head_pop) begin
        la_read_ptr_q <= la_read_ptr_q + 1'b1;
      end
      la_count_q <= la_count_q + (line_valid ? 5'd1 : 5'd0) - (head_pop ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      la_line_q[la_write_ptr_q] <= line_address;
      la_slot_q[la_write_ptr_q] <= line_slot;
      la_last_q[la_write_ptr_q] <= line_last;
    end
  end

  assign head_valid = (la_count_q != 5'd0) & (la_state_q[la_read_ptr_q] != STATE_PENDING);
  assign head_line = la_line_q[la_read_ptr_q];
  assign head_ppn = la_ppn_q[la_read_ptr_q];
  assign head_slot = la_slot_q[la_read_ptr_q];
  assign head_last = la_last_q[la_read_ptr_q];
  assign head_fault = la_state_q[la_read_ptr_q] == STATE_FAULTED;

  // oldest pending lookahead entry
  logic              la_pick_valid;
  logic [LA_W-1:0]   la_pick_index;

  logic [LOOKAHEAD_LINES-1:0] la_pending;
  logic [LOOKAHEAD_LINES-1:0] la_pending_lowest;
  logic [LA_W-1:0]   la_pick_offset;

  always_comb begin
    for (int offset = 0; offset < LOOKAHEAD_LINES; offset++) begin
      la_pending[offset] = (5'(offset) < la_count_q) && (la_state_q[la_read_ptr_q + LA_W'(offset)] == STATE_PENDING);
    end
    la_pending_lowest = la_pending & (~la_pending + 1'b1);
    la_pick_offset = '0;
    for (int offset = 0; offset < LOOKAHEAD_LINES; offset++) begin
      la_pick_offset = la_pick_offset | (la_pending_lowest[offset] ? LA_W'(offset) : '0);
    end
  end

  assign la_pick_valid = |la_pending;
  assign la_pick_index = la_read_ptr_q + la_pick_offset;

  // flag translations
  logic [1:0]        flag_state_q [TILE_SLOTS];
  logic [PPN_W-1:0]  flag_ppn_q [TILE_SLOTS];
  logic              flag_pick_valid;
  logic [TILE_SLOT_W-1:0] flag_pick_index;
  logic [TILE_SLOTS-1:0] flag_writing;
  logic [TILE_SLOT_W-1:0] flag_candidate_slot;

  // A flag whose commit write is in flight is translated again only if that write ends in an error,
  // because on OKAY its slot is freed and the next tile takes it.
  // Flags are picked from the oldest open slot onward, so the next commit's flag goes ahead of younger ones.
  always_comb begin
    flag_pick_valid = 1'b0;
    flag_pick_index = '0;
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      flag_writing[slot] = commit_in_flight && (commit_slot == TILE_SLOT_W'(slot));
    end
    for (int offset = TILE_SLOTS - 1; offset >= 0; offset--) begin
      flag_candidate_slot = commit_slot + TILE_SLOT_W'(offset);
      if (slot_open[flag_candidate_slot] && !flag_writing[flag_candidate_slot]
          && (flag_state_q[flag_candidate_slot] == STATE_PENDING)) begin
        flag_pick_valid = 1'b1;
        flag_pick_index = flag_candidate_slot;
      end
    end
  end

  // faulted pages, held until resume
  logic              fault_page_valid_q;
  logic [VPN_W-1:0]  fault_page_q;
  logic              fault_defer_all_q;

  // the first faulted page is compared; after a fault on a second page every miss waits for resume
  function automatic logic page_deferred(input logic [VPN_W-1:0] vpn);
    return fault_defer_all_q | (fault_page_valid_q & (vpn == fault_page_q));
  endfunction

  // miss engine
  engine_state_e     engine_state_q;
  target_kind_e      target_kind_q;
  logic [LINE_INDEX_W-1:0] target_index_q;
  logic [LINE_ADDR_W-1:0] target_line_q;
  logic              lookup_hit_q;
  logic [PPN_W-1:0]  lookup_ppn_q;
  logic              req_valid_q;
  logic [VPN_W-1:0]  req_vpn_q;
  logic [ASID_W-1:0] req_asid_q;

  logic [VPN_W-1:0]  target_vpn;
  logic              engine_hit;
  logic [PPN_W-1:0]  engine_ppn;
  logic              response_taken;
  logic              response_current;
  logic              result_valid;
  logic [PPN_W-1:0]  result_ppn;
  logic              result_fault;

  assign target_vpn = target_line_q[LINE_ADDR_W-1:PAGE_LINE_W];

  always_comb begin
    engine_hit = 1'b0;
    engine_ppn = '0;
    for (int entry = 0; entry < UTLB_ENTRIES; entry++) begin
      if (tlb_valid_q[entry] && (tlb_vpn_q[entry] == target_vpn)) begin
        engine_hit = 1'b1;
        engine_ppn = engine_ppn | tlb_ppn_q[entry];
      end
    end
  end

  logic              engine_defer;
  logic              request_stale_q;

  assign engine_defer = (engine_state_q == ENGINE_CHECK) & !lookup_hit_q & !tlb_clear & !resume_clear
                        & page_deferred(target_vpn);
  assign response_taken = (engine_state_q == ENGINE_WAIT) & resp_valid_q;
  assign response_current = response_taken & (resp_epoch_q == epoch) & !tlb_clear & !request_stale_q;

  // a hit on the second port and a current response both finish the target
  always_comb begin
    result_valid = 1'b0;
    result_ppn = lookup_ppn_q;
    result_fault = 1'b0;
    if ((engine_state_q == ENGINE_CHECK) && lookup_hit_q && !tlb_clear) begin
      result_valid = 1'b1;
    end
    if (engine_defer) begin
      result_valid = 1'b1;
      result_fault = 1'b1;
    end
    if (response_current) begin
      result_valid = 1'b1;
      result_ppn = resp_ppn_q;
      result_fault = resp_fault_q;
    end
  end

  assign fill = response_current & !resp_fault_q;
  assign fill_vpn = target_vpn;

  // Pending flags go first, so an open tile's commit never waits behind a younger tile's line; there
  // are at most four. Lookahead misses and buffer lines then alternate, so neither waits for the other.
  logic              engine_start;
  logic              pick_lookahead;
  logic              line_turn_q;

  assign engine_start = (engine_state_q == ENGINE_IDLE) & !tlb_clear
                        & (la_pick_valid | flag_pick_valid | retranslate_valid);
  assign pick_lookahead = !flag_pick_valid & la_pick_valid & !(line_turn_q & retranslate_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_turn_q <= 1'b0;
    end else if (engine_start && !flag_pick_valid) begin
      line_turn_q <= pick_lookahead;
    end
  end

  // a request sent with the old ASID is answered, and its answer dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_stale_q <= 1'b0;
    end else if (response_taken) begin
      request_stale_q <= 1'b0;
    end else if (asid_write && ((engine_state_q == ENGINE_REQUEST) || (engine_state_q == ENGINE_WAIT))) begin
      request_stale_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state_q <= ENGINE_IDLE;
      req_valid_q <= 1'b0;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_state_q <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          engine_state_q <= tlb_clear ? ENGINE_IDLE : ENGINE_LOOKUP;
        end
        ENGINE_LOOKUP: begin
          engine_state_q <= tlb_clear ? ENGINE_IDLE : ENGINE_CHECK;
        end
        ENGINE_CHECK: begin
          if (tlb_clear || lookup_hit_q || engine_defer) begin
            engine_state_q <= ENGINE_IDLE;
          end else begin
            engine_state_q <= ENGINE_REQUEST;
            req_valid_q <= 1'b1;
          end
        end
        ENGINE_REQUEST: begin
          if (xlat_req_ready) begin
            engine_state_q <= ENGINE_WAIT;
            req_valid_q <= 1'b0;
          end
        end
        ENGINE_WAIT: begin
          if (response_current) begin
            engine_state_q <= ENGINE_IDLE;
          end else if (response_taken) begin
            // response of an older flush count or ASID: look up again
            engine_state_q <= ENGINE_LOOKUP;
          end
        end
        default: begin
          engine_state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      if (flag_pick_valid) begin
        target_kind_q <= TARGET_FLAG;
        target_index_q <= LINE_INDEX_W'(flag_pick_index);
      end else if (pick_lookahead) begin
        target_kind_q <= TARGET_LOOKAHEAD;
        target_index_q <= LINE_INDEX_W'(la_pick_index);
      end else if (retranslate_valid) begin
        target_kind_q <= TARGET_LINE;
        target_index_q <= retranslate_index;
      end
    end
    if (engine_state_q == ENGINE_READ) begin
      case (target_kind_q)
        TARGET_LOOKAHEAD: target_line_q <= la_line_q[target_index_q[LA_W-1:0]];
        TARGET_FLAG: target_line_q <= slot_flag_word[target_index_q[TILE_SLOT_W-1:0]][VA_W-4:3];
        default: target_line_q <= tag_line;
      endcase
    end
    if (engine_state_q == ENGINE_LOOKUP) begin
      lookup_hit_q <= engine_hit;
      lookup_ppn_q <= engine_ppn;
    end
    if ((engine_state_q == ENGINE_CHECK) && !lookup_hit_q) begin
      req_vpn_q <= target_vpn;
      req_asid_q <= asid;
    end
  end

  // A lookahead entry can be popped as faulted, and then written again, while its lookup is out. The
  // result of a target that has gone is dropped, and only the micro-TLB fill is kept. A pop in the
  // result's own cycle is left out, because that entry is already faulted and the pop path depends on
  // the result.
  logic              target_live_q;
  logic              target_popped;
  logic              target_lost;
  logic              result_apply;

  always_comb begin
    target_popped = 1'b0;
    case (target_kind_q)
      TARGET_LOOKAHEAD: begin
        target_popped = head_pop && (la_read_ptr_q == target_index_q[LA_W-1:0]);
        target_lost = line_valid && (la_write_ptr_q == target_index_q[LA_W-1:0]);
      end
      TARGET_FLAG: begin
        target_lost = !slot_open[target_index_q[TILE_SLOT_W-1:0]]
                      || (slot_allocate && (slot_allocate_index == target_index_q[TILE_SLOT_W-1:0]));
      end
      default: begin
        target_lost = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_live_q <= 1'b0;
    end else if (engine_start) begin
      target_live_q <= 1'b1;
    end else if ((engine_state_q != ENGINE_IDLE) && (target_lost || target_popped)) begin
      target_live_q <= 1'b0;
    end
  end

  assign result_apply = result_valid & target_live_q & !target_lost;

  assign engine_line_busy = (engine_state_q != ENGINE_IDLE) & (target_kind_q == TARGET_LINE);
  assign engine_line_index = target_index_q;
  assign tag_request = (engine_state_q == ENGINE_READ) & (target_kind_q == TARGET_LINE);

  assign line_result_valid = result_apply & (target_kind_q == TARGET_LINE);
  assign line_result_index = target_index_q;
  assign line_result_ppn = result_ppn;
  assign line_result_fault = result_fault;

  assign fault_valid = result_apply & result_fault;

  logic              fault_page_first;

  // a fault in the cycle of resume starts a new record
  assign fault_page_first = fault_valid & !engine_defer & (resume_clear | !fault_page_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_page_valid_q <= 1'b0;
      fault_defer_all_q <= 1'b0;
    end else if (fault_page_first) begin
      fault_page_valid_q <= 1'b1;
      fault_defer_all_q <= 1'b0;
    end else if (resume_clear) begin
      fault_page_valid_q <= 1'b0;
      fault_defer_all_q <= 1'b0;
    end else if (fault_valid && !engine_defer && (target_vpn != fault_page_q)) begin
      fault_defer_all_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fault_page_first) begin
      fault_page_q <= target_vpn;
    end
  end
  assign fault_line = target_line_q;

  // lookahead state
  logic [LOOKAHEAD_LINES-1:0] la_same_page;
  logic [LOOKAHEAD_LINES-1:0] la_faulted_page;
  logic              walk_faulted_page;

  always_comb begin
    for (int entry = 0; entry < LOOKAHEAD_LINES; entry++) begin
      la_same_page[entry] = la_line_q[entry][LINE_ADDR_W-1:PAGE_LINE_W] == target_vpn;
      la_faulted_page[entry] = page_deferred(la_line_q[entry][LINE_ADDR_W-1:PAGE_LINE_W]);
    end
  end

  assign walk_faulted_page = page_deferred(line_address[LINE_ADDR_W-1:PAGE_LINE_W]);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LOOKAHEAD_LINES; entry++) begin
      if (!rst_n) begin
        la_state_q[entry] <= STATE_PENDING;
      end else if (line_valid && (la_write_ptr_q == LA_W'(entry))) begin
        if (walk_hit && !tlb_clear) begin
          la_state_q[entry] <= STATE_READY;
        end else if (walk_faulted_page && !flush && !resume_clear) begin
          la_state_q[entry] <= STATE_FAULTED;
        end else begin
          la_state_q[entry] <= STATE_PENDING;
        end
        la_ppn_q[entry] <= walk_ppn;
      end else if (flush) begin
        if (la_state_q[entry] == STATE_READY) begin
          la_state_q[entry] <= STATE_PENDING;
        end
      end else if (resume_clear) begin
        if (la_state_q[entry] == STATE_FAULTED) begin
          la_state_q[entry] <= STATE_PENDING;
        end
      end else if (result_apply && (target_kind_q == TARGET_LOOKAHEAD) && (target_index_q == LINE_INDEX_W'(entry))) begin
        la_state_q[entry] <= result_fault ? STATE_FAULTED : STATE_READY;
        la_ppn_q[entry] <= result_ppn;
      end else if (fill && la_same_page[entry] && (la_state_q[entry] == STATE_PENDING)) begin
        la_state_q[entry] <= STATE_READY;
        la_ppn_q[entry] <= resp_ppn_q;
      end else if (la_faulted_page[entry] && (la_state_q[entry] == STATE_PENDING)) begin
        la_state_q[entry] <= STATE_FAULTED;
      end
    end
  end

  // flag state
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      if (!rst_n) begin
        flag_state_q[slot] <= STATE_PENDING;
      end else if (slot_allocate && (slot_allocate_index == TILE_SLOT_W'(slot))) begin
        flag_state_q[slot] <= STATE_PENDING;
      end else if (flush) begin
        if (flag_state_q[slot] == STATE_READY) begin
          flag_state_q[slot] <= STATE_PENDING;
        end
      end else if (resume_clear) begin
        if (flag_state_q[slot] == STATE_FAULTED) begin
          flag_state_q[slot] <= STATE_PENDING;
        end
      end else if (result_apply && (target_kind_q == TARGET_FLAG) && (target_index_q == LINE_INDEX_W'(slot))) begin
        flag_state_q[slot] <= result_fault ? STATE_FAULTED : STATE_READY;
        flag_ppn_q[slot] <= result_ppn;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      flag_ready[slot] = slot_open[slot] & (flag_state_q[slot] == STATE_READY);
      flag_ppn[slot] = flag_ppn_q[slot];
    end
  end

  assign xlat_req_valid = req_valid_q;
  assign xlat_req_vpn = req_vpn_q;
  assign xlat_req_asid = req_asid_q;

endmodule
