module translation_cache
  import wdma_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [CHANNELS-1:0]                  xlat_req_valid,
  output logic [CHANNELS-1:0]                  xlat_req_ready,
  input  logic [CHANNELS-1:0][ASID_W-1:0]      xlat_req_asid,
  input  logic [CHANNELS-1:0][VPN_W-1:0]       xlat_req_vpn,
  output logic [CHANNELS-1:0]                  xlat_resp_valid,
  output logic [CHANNELS-1:0][PPN_W-1:0]       xlat_resp_ppn,
  output logic [CHANNELS-1:0]                  xlat_resp_fault,
  output logic [CHANNELS-1:0][EPOCH_W-1:0]     xlat_resp_epoch,

  output logic                                 iommu_req_valid,
  input  logic                                 iommu_req_ready,
  output logic [IOMMU_TAG_W-1:0]               iommu_req_tag,
  output logic [ASID_W-1:0]                    iommu_req_asid,
  output logic [VPN_W-1:0]                     iommu_req_vpn,
  input  logic                                 iommu_resp_valid,
  output logic                                 iommu_resp_ready,
  input  logic [IOMMU_TAG_W-1:0]               iommu_resp_tag,
  input  logic [PPN_W-1:0]                     iommu_resp_ppn,
  input  logic                                 iommu_resp_fault,

  input  logic                                 flush_start,
  input  logic [EPOCH_W-1:0]                   epoch,
  output logic                                 old_request_pending
);

  localparam int SET_W = $clog2(CACHE_SETS);
  localparam int WAY_W = $clog2(CACHE_WAYS);
  localparam int ROW_W = 64 * CACHE_WAYS;
  localparam int TAG_W = ASID_W + VPN_W;
  localparam int GROUP_SETS = 8;
  localparam int GROUPS = CACHE_SETS / GROUP_SETS;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_LOOKUP,
    SLOT_PIPE,
    SLOT_SEND,
    SLOT_OFFER,
    SLOT_WAIT
  } slot_state_t;

  function automatic logic [CHANNELS-1:0] round_robin(
    input logic [CHANNELS-1:0] request,
    input logic [1:0]          last
  );
    logic [CHANNELS-1:0] grant;
    logic                found;
    logic [1:0]          index;
    grant = '0;
    found = 1'b0;
    for (int step = 1; step <= CHANNELS; step++) begin
      index = last + 2'(step);
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [CHANNELS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (onehot[i]) begin
        index = index | 2'(i);
      end
    end
    return index;
  endfunction

  // request slots
  slot_state_t                 slot_state_q [CHANNELS];
  logic [ASID_W-1:0]           slot_asid_q [CHANNELS];
  logic [VPN_W-1:0]            slot_vpn_q [CHANNELS];
  logic [EPOCH_W-1:0]          slot_epoch_q [CHANNELS];
  logic [CHANNELS-1:0]         req_ready_q;

  // lookup stage
  logic                        lookup_valid_q;
  logic [1:0]                  lookup_channel_q;
  logic [1:0]                  lookup_last_q;

  // iommu response register
  logic                        resp_valid_q;
  logic                        resp_ready_q;
  logic                        resp_waiting_q;
  logic [IOMMU_TAG_W-1:0]      resp_tag_q;
  logic [PPN_W-1:0]            resp_ppn_q;
  logic                        resp_fault_q;

  // iommu request register
  logic                        send_valid_q;
  logic [IOMMU_TAG_W-1:0]      send_tag_q;
  logic [ASID_W-1:0]           send_asid_q;
  logic [VPN_W-1:0]            send_vpn_q;
  logic [1:0]                  send_last_q;

  // fill stages
  logic                        fill_choose_q;
  logic                        fill_write_q;
  logic [SET_W-1:0]            fill_set_q;
  logic [ASID_W-1:0]           fill_asid_q;
  logic [VPN_W-1:0]            fill_vpn_q;
  logic [PPN_W-1:0]            fill_ppn_q;
  logic [EPOCH_W-1:0]          fill_epoch_q;
  logic [CACHE_WAYS-1:0]       fill_way_q;
  logic                        fill_new_q;
  logic [ROW_W-1:0]            fill_tag_row_q;
  logic [ROW_W-1:0]            fill_data_row_q;

  // channel responses
  logic [CHANNELS-1:0]         xlat_resp_valid_q;
  logic [PPN_W-1:0]            xlat_resp_ppn_q [CHANNELS];
  logic [CHANNELS-1:0]         xlat_resp_fault_q;
  logic [EPOCH_W-1:0]          xlat_resp_epoch_q [CHANNELS];

  // set state, held in the groups below
  logic [CACHE_WAYS-1:0]       set_valid [CACHE_SETS];
  logic [WAY_W-1:0]            set_pointer [CACHE_SETS];

  // macros
  logic                        ram_enable;
  logic                        ram_write_enable;
  logic [SET_W-1:0]            ram_address;
  logic [ROW_W-1:0]            tag_write_row;
  logic [ROW_W-1:0]            data_write_row;
  logic [ROW_W-1:0]            tag_read_row;
  logic [ROW_W-1:0]            data_read_row;

  // response handling
  logic                        resp_known;
  logic                        resp_needs_fill;
  logic                        fill_free;
  logic                        fill_start;
  logic                        resp_pop;
  logic                        resp_answer;
  logic                        resp_take;
  logic [SET_W-1:0]            resp_set;

  always_comb begin
    resp_known = resp_valid_q && resp_waiting_q && (slot_state_q[resp_tag_q] == SLOT_WAIT);
    resp_needs_fill = resp_known && !resp_fault_q && (slot_epoch_q[resp_tag_q] == epoch);
    fill_free = !fill_choose_q && !fill_write_q;
    fill_start = resp_needs_fill && fill_free;
    resp_pop = resp_valid_q && (!resp_needs_fill || fill_free);
    resp_answer = resp_pop && resp_known;
    resp_take = iommu_resp_valid && resp_ready_q;
    resp_set = slot_vpn_q[resp_tag_q][SET_W-1:0];
  end

  // lookup arbitration
  logic [CHANNELS-1:0]         lookup_request;
  logic [CHANNELS-1:0]         lookup_grant;
  logic                        lookup_allowed;
  logic                        lookup_start;
  logic [1:0]                  lookup_channel;
  logic [SET_W-1:0]            lookup_set;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      lookup_request[c] = (slot_state_q[c] == SLOT_LOOKUP);
    end
    lookup_allowed = !fill_write_q && !fill_start;
    lookup_grant = round_robin(lookup_request, lookup_last_q);
    lookup_start = lookup_allowed && (|lookup_request);
    lookup_channel = encode(lookup_grant);
    lookup_set = slot_vpn_q[lookup_channel][SET_W-1:0];
  end

  // lookup compare
  logic [SET_W-1:0]            lookup_set_q;
  logic [CACHE_WAYS-1:0]       lookup_way_hit;
  logic                        lookup_hit;
  logic [PPN_W-1:0]            lookup_ppn;
  logic [TAG_W-1:0]            lookup_tag;

  always_comb begin
    lookup_tag = {slot_asid_q[lookup_channel_q], slot_vpn_q[lookup_channel_q]};
    lookup_ppn = '0;
    for (int k = 0; k < CACHE_WAYS; k++) begin
      lookup_way_hit[k] = set_valid[lookup_set_q][k] && (tag_read_row[64*k+8 +: TAG_W] == lookup_tag);
      if (lookup_way_hit[k]) begin
        lookup_ppn = lookup_ppn | data_read_row[64*k+28 +: PPN_W];
      end
    end
    lookup_hit = |lookup_way_hit;
  end

  // iommu request selection
  logic [CHANNELS-1:0]         send_request;
  logic [CHANNELS-1:0]         send_grant;
  logic                        send_load;
  logic [1:0]                  send_channel;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      send_request[c] = (slot_state_q[c] == SLOT_SEND);
    end
    send_grant = round_robin(send_request, send_last_q);
    send_channel = encode(send_grant);
    send_load = !send_valid_q || iommu_req_ready;
  end

  // slots
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        slot_state_q[c] <= SLOT_IDLE;
        req_ready_q[c] <= 1'b0;
      end else begin
        case (slot_state_q[c])
          SLOT_IDLE: begin
            if (xlat_req_valid[c] && req_ready_q[c]) begin
              slot_state_q[c] <= SLOT_LOOKUP;
            end
          end
          SLOT_LOOKUP: begin
            if (lookup_start && lookup_grant[c]) begin
              slot_state_q[c] <= SLOT_PIPE;
            end
          end
          SLOT_PIPE: begin
            if (lookup_valid_q && (lookup_channel_q == 2'(c))) begin
              slot_state_q[c] <= lookup_hit ? SLOT_IDLE : SLOT_SEND;
            end
          end
          SLOT_SEND: begin
            if (send_load && send_grant[c]) begin
              slot_state_q[c] <= SLOT_OFFER;
            end
          end
          SLOT_OFFER: begin
            if (send_valid_q && iommu_req_ready && (send_tag_q == 2'(c))) begin
              slot_state_q[c] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (resp_answer && (resp_tag_q == 2'(c))) begin
              slot_state_q[c] <= SLOT_IDLE;
            end
          end
          default: begin
            slot_state_q[c] <= SLOT_IDLE;
          end
        endcase
        req_ready_q[c] <= 1'b0;
        if (slot_state_q[c] == SLOT_IDLE && !(xlat_req_valid[c] && req_ready_q[c])) begin
          req_ready_q[c] <= 1'b1;
        end
        if (slot_state_q[c] == SLOT_PIPE && lookup_valid_q && (lookup_channel_q == 2'(c)) && lookup_hit) begin
          req_ready_q[c] <= 1'b1;
        end
        if (slot_state_q[c] == SLOT_WAIT && resp_answer && (resp_tag_q == 2'(c))) begin
          req_ready_q[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (xlat_req_valid[c] && req_ready_q[c]) begin
        slot_asid_q[c] <= xlat_req_asid[c];
        slot_vpn_q[c] <= xlat_req_vpn[c];
      end
      if (lookup_valid_q && (lookup_channel_q == 2'(c))) begin
        slot_epoch_q[c] <= epoch;
      end
    end
  end

  // lookup stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_channel_q <= '0;
      lookup_last_q <= '0;
      lookup_set_q <= '0;
    end else begin
      lookup_valid_q <= lookup_start;
      if (lookup_start) begin
        lookup_channel_q <= lookup_channel;
        lookup_last_q <= lookup_channel;
        lookup_set_q <= lookup_set;
      end
    end
  end

  // iommu request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
      send_last_q <= '0;
    end else if (send_load) begin
      send_valid_q <= |send_request;
      if (|send_request) begin
        send_last_q <= send_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load && (|send_request)) begin
      send_tag_q <= send_channel;
      send_asid_q <= slot_asid_q[send_channel];
      send_vpn_q <= slot_vpn_q[send_channel];
    end
  end

  assign iommu_req_valid = send_valid_q;
  assign iommu_req_tag = send_tag_q;
  assign iommu_req_asid = send_asid_q;
  assign iommu_req_vpn = send_vpn_q;

  // iommu response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
      resp_ready_q <= 1'b0;
    end else begin
      resp_valid_q <= (resp_valid_q && !resp_pop) || resp_take;
      resp_ready_q <= !((resp_valid_q && !resp_pop) || resp_take);
    end
  end

  // A response answers a request only if the request's handshake came in an earlier cycle, so the slot
  // state is sampled with the response. Any other response is dropped as one with no request.
  always_ff @(posedge clk) begin
    if (resp_take) begin
      resp_waiting_q <= (slot_state_q[iommu_resp_tag] == SLOT_WAIT);
      resp_tag_q <= iommu_resp_tag;
      resp_ppn_q <= iommu_resp_ppn;
      resp_fault_q <= iommu_resp_fault;
    end
  end

  assign iommu_resp_ready = resp_ready_q;

  // channel responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlat_resp_valid_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        xlat_resp_valid_q[c] <= (lookup_valid_q && lookup_hit && (lookup_channel_q == 2'(c)))
                                || (resp_answer && (resp_tag_q == 2'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (lookup_valid_q && lookup_hit && (lookup_channel_q == 2'(c))) begin
        xlat_resp_ppn_q[c] <= lookup_ppn;
        xlat_resp_fault_q[c] <= 1'b0;
        xlat_resp_epoch_q[c] <= epoch;
      end else if (resp_answer && (resp_tag_q == 2'(c))) begin
        xlat_resp_ppn_q[c] <= resp_ppn_q;
        xlat_resp_fault_q[c] <= resp_fault_q;
        xlat_resp_epoch_q[c] <= slot_epoch_q[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      xlat_req_ready[c] = req_ready_q[c];
      xlat_resp_valid[c] = xlat_resp_valid_q[c];
      xlat_resp_ppn[c] = xlat_resp_ppn_q[c];
      xlat_resp_fault[c] = xlat_resp_fault_q[c];
      xlat_resp_epoch[c] = xlat_resp_epoch_q[c];
    end
  end

  // fill way choice
  logic [CACHE_WAYS-1:0]       fill_way_hit;
  logic [CACHE_WAYS-1:0]       fill_way_free;
  logic [CACHE_WAYS-1:0]       fill_way;
  logic                        fill_current;
  logic                        fill_ram_write;
  logic [CACHE_WAYS-1:0]       fill_set_valid;
  logic [WAY_W-1:0]            fill_way_index;

  always_comb begin
    fill_set_valid = set_valid[fill_set_q];
    for (int k = 0; k < CACHE_WAYS; k++) begin
      fill_way_hit[k] = fill_set_valid[k] && (tag_read_row[64*k+8 +: TAG_W] == {fill_asid_q, fill_vpn_q});
    end
    fill_way_free = '0;
    for (int k = CACHE_WAYS - 1; k >= 0; k--) begin
      if (!fill_set_valid[k]) begin
        fill_way_free = '0;
        fill_way_free[k] = 1'b1;
      end
    end
    if (|fill_way_hit) begin
      fill_way = fill_way_hit;
    end else if (|fill_way_free) begin
      fill_way = fill_way_free;
    end else begin
      fill_way = '0;
      fill_way[set_pointer[fill_set_q]] = 1'b1;
    end
    fill_way_index = encode(fill_way_q);
    fill_current = (fill_epoch_q == epoch) && !flush_start;
    fill_ram_write = fill_write_q && fill_current;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_choose_q <= 1'b0;
      fill_write_q <= 1'b0;
    end else begin
      fill_choose_q <= fill_start;
      fill_write_q <= fill_choose_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_set_q <= resp_set;
      fill_asid_q <= slot_asid_q[resp_tag_q];
      fill_vpn_q <= slot_vpn_q[resp_tag_q];
      fill_ppn_q <= resp_ppn_q;
      fill_epoch_q <= slot_epoch_q[resp_tag_q];
    end
    if (fill_choose_q) begin
      fill_way_q <= fill_way;
      fill_new_q <= !(|fill_way_hit);
    end
  end

  // the re-read row is held for the merge, gated because it changes once per fill
  logic fill_row_clk;

  clock_gate u_gate_fill_row (
    .clk       (clk),
    .enable    (fill_choose_q),
    .scan_en   (scan_en),
    .gated_clk (fill_row_clk)
  );

  always_ff @(posedge fill_row_clk) begin
    if (fill_choose_q) begin
      fill_tag_row_q <= tag_read_row;
      fill_data_row_q <= data_read_row;
    end
  end

  // merged rows
  always_comb begin
    for (int k = 0; k < CACHE_WAYS; k++) begin
      if (fill_way_q[k]) begin
        tag_write_row[64*k +: 64] = {fill_asid_q, fill_vpn_q, 8'b0};
        data_write_row[64*k +: 64] = {fill_ppn_q, 28'b0};
      end else begin
        tag_write_row[64*k +: 64] = fill_tag_row_q[64*k +: 64];
        data_write_row[64*k +: 64] = fill_data_row_q[64*k +: 64];
      end
    end
  end

  // macro access
  always_comb begin
    ram_write_enable = fill_ram_write;
    ram_enable = fill_ram_write || fill_start || lookup_start;
    if (fill_write_q) begin
      ram_address = fill_set_q;
    end else if (fill_start) begin
      ram_address = resp_set;
    end else begin
      ram_address = lookup_set;
    end
  end

  sram_1p_64x256 u_tag_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (tag_write_row),
    .read_data    (tag_read_row)
  );

  sram_1p_64x256 u_data_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (data_write_row),
    .read_data    (data_read_row)
  );

  // valid bits and replacement pointers, gated in groups of eight sets
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                  group_enable;
    logic                  group_clk;
    logic                  group_fill;
    logic [CACHE_WAYS-1:0] valid_q [GROUP_SETS];
    logic [WAY_W-1:0]      pointer_q [GROUP_SETS];

    assign group_fill = fill_ram_write && (fill_set_q[SET_W-1:3] == 3'(g));
    assign group_enable = !rst_n || flush_start || group_fill;

    clock_gate u_gate_set_state (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int s = 0; s < GROUP_SETS; s++) begin
        if (!rst_n) begin
          valid_q[s] <= '0;
          pointer_q[s] <= '0;
        end else if (flush_start) begin
          valid_q[s] <= '0;
        end else if (group_fill && (fill_set_q[2:0] == 3'(s))) begin
          valid_q[s] <= valid_q[s] | fill_way_q;
          if (fill_new_q) begin
            pointer_q[s] <= fill_way_index + 1'b1;
          end
        end
      end
    end

    for (genvar s = 0; s < GROUP_SETS; s++) begin : gen_set
      assign set_valid[g*GROUP_SETS+s] = valid_q[s];
      assign set_pointer[g*GROUP_SETS+s] = pointer_q[s];
    end
  end

  // requests that missed before the current flush count
  always_comb begin
    old_request_pending = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if ((slot_state_q[c] == SLOT_SEND || slot_state_q[c] == SLOT_OFFER || slot_state_q[c] == SLOT_WAIT)
          && (slot_epoch_q[c] != epoch)) begin
        old_request_pending = 1'b1;
      end
    end
  end

endmodule
