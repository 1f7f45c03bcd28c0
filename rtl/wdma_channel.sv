module wdma_channel
  import wdma_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  // scan_in reaches the flops only when layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_CHANNEL-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_CHANNEL-1:0] scan_out,

  // compute stream
  input  logic                      stream_valid,
  output logic                      stream_ready,
  input  logic [DATA_W-1:0]         stream_data,
  input  logic [STRB_W-1:0]         stream_strb,

  // fabric write port
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [ID_W-1:0]           axi_awid,
  output logic [PA_W-1:0]           axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [DATA_W-1:0]         axi_wdata,
  output logic [STRB_W-1:0]         axi_wstrb,
  output logic                      axi_wlast,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [ID_W-1:0]           axi_bid,
  input  logic [1:0]                axi_bresp,

  // register ring
  input  logic                      ring_in_valid,
  input  logic [RING_W-1:0]         ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_W-1:0]         ring_out_data,

  // spine
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [CHANNEL_DESC_W-1:0] desc_data,
  output logic                      xlat_req_valid,
  input  logic                      xlat_req_ready,
  output logic [ASID_W-1:0]         xlat_req_asid,
  output logic [VPN_W-1:0]          xlat_req_vpn,
  input  logic                      xlat_resp_valid,
  input  logic [PPN_W-1:0]          xlat_resp_ppn,
  input  logic                      xlat_resp_fault,
  input  logic [EPOCH_W-1:0]        xlat_resp_epoch,
  input  logic                      flush_valid,
  input  logic [EPOCH_W-1:0]        flush_epoch,
  output logic                      flush_done,
  output logic                      drain_valid,
  output logic [TILE_SLOT_W-1:0]    drain_slot,
  input  logic                      commit_valid,
  output logic                      commit_done
);

  // resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // handshake outputs fall with the reset itself, before the first edge of the clock
  logic stream_ready_q;
  logic axi_awvalid_q;
  logic axi_wvalid_q;
  logic axi_bready_q;
  logic ring_out_valid_q;

  assign stream_ready = stream_ready_q & core_rst_n;
  assign axi_awvalid = axi_awvalid_q & core_rst_n;
  assign axi_wvalid = axi_wvalid_q & core_rst_n;
  assign axi_bready = axi_bready_q & core_rst_n;
  assign ring_out_valid = ring_out_valid_q & ring_domain_rst_n;

  // spine input registers
  logic                   flush_q;
  logic [EPOCH_W-1:0]     flush_epoch_q;
  logic                   flush_block_q;
  logic [1:0]             flush_recent_q;
  logic [EPOCH_W-1:0]     epoch_q;
  logic                   commit_valid_q;
  logic                   flush_done_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_q <= 1'b0;
      flush_epoch_q <= '0;
      flush_block_q <= 1'b0;
      flush_recent_q <= '0;
      epoch_q <= '0;
      commit_valid_q <= 1'b0;
    end else begin
      flush_q <= flush_valid;
      if (flush_valid) begin
        flush_epoch_q <= flush_epoch;
      end
      if (flush_q) begin
        epoch_q <= flush_epoch_q;
      end
      flush_block_q <= flush_q;
      if (flush_q) begin
        flush_recent_q <= 2'd2;
      end else if (flush_recent_q != 2'd0) begin
        flush_recent_q <= flush_recent_q - 1'b1;
      end
      commit_valid_q <= commit_valid;
    end
  end

  // unit connections
  logic                   walker_busy;
  logic                   emit_allow;
  logic                   line_valid;
  logic [LINE_ADDR_W-1:0] line_address;
  logic [TILE_SLOT_W-1:0] line_slot;
  logic                   line_last;
  logic                   slot_allocate;
  logic [TILE_SLOT_W-1:0] slot_allocate_index;
  logic [TILE_SLOTS-1:0]  slot_open;
  logic [VA_W-4:0]        slot_flag_word [TILE_SLOTS];
  logic [SEQUENCE_W-1:0]  slot_sequence [TILE_SLOTS];
  logic [TILE_SLOT_W-1:0] commit_slot;
  logic                   commit_release;
  logic                   commit_in_flight;
  logic [2:0]             open_tiles;

  logic                   beat_valid;
  logic [DATA_W-1:0]      beat_data;
  logic [STRB_W-1:0]      beat_strb;
  logic                   beat_take;

  logic                   head_valid;
  logic [LINE_ADDR_W-1:0] head_line;
  logic [PPN_W-1:0]       head_ppn;
  logic [TILE_SLOT_W-1:0] head_slot;
  logic                   head_last;
  logic                   head_fault;

  logic                   retranslate_valid;
  logic [LINE_INDEX_W-1:0] retranslate_index;
  logic                   engine_line_busy;
  logic [LINE_INDEX_W-1:0] engine_line_index;
  logic                   tag_request;
  logic [LINE_INDEX_W-1:0] tag_index;
  logic [LINE_ADDR_W-1:0] tag_line;
  logic                   line_result_valid;
  logic [LINE_INDEX_W-1:0] line_result_index;
  logic [PPN_W-1:0]       line_result_ppn;
  logic                   line_result_fault;
  logic [TILE_SLOTS-1:0]  flag_ready;
  logic [PPN_W-1:0]       flag_ppn [TILE_SLOTS];
  logic                   fault_valid;
  logic [LINE_ADDR_W-1:0] fault_line;

  logic [BUFFER_LINES-1:0] eligible;
  logic                   issue_valid;
  logic [LINE_INDEX_W-1:0] issue_index;
  logic                   issue_fire;
  logic [PPN_W-1:0]       issue_ppn;
  logic [PAGE_OFFSET_W-7:0] issue_page_line;
  logic                   issue_ack_clean;
  logic                   read_enable;
  logic [LINE_INDEX_W-1:0] read_address;
  logic [DATA_W-1:0]      read_data;
  logic [STRB_W-1:0]      read_written;
  logic [STRB_W-1:0]      read_acked;
  logic                   ack_write_enable;
  logic [LINE_INDEX_W-1:0] ack_write_address;
  logic [STRB_W-1:0]      ack_write_data;
  logic [STRB_W-1:0]      ack_write_mask;
  logic                   ack_event_valid;
  logic [LINE_INDEX_W-1:0] ack_event_index;
  logic                   ack_event_okay;
  logic                   resume_update_valid;
  logic [LINE_INDEX_W-1:0] resume_update_index;
  logic                   resume_update_dirty;
  logic                   last_merged_valid;
  logic [TILE_SLOT_W-1:0] last_merged_slot;
  logic [TILE_SLOTS-1:0]  slot_pending;

  logic                   data_valid;
  logic [ID_W-1:0]        data_id;
  logic [PA_W-1:0]        data_address;
  logic [DATA_W-1:0]      data_data;
  logic [STRB_W-1:0]      data_strb;
  logic                   data_take;
  logic                   commit_write_valid;
  logic [PA_W-1:0]        commit_write_address;
  logic [DATA_W-1:0]      commit_write_data;
  logic [STRB_W-1:0]      commit_write_strb;
  logic                   commit_write_take;
  logic                   data_aw_fire;
  logic                   aw_done_valid;
  logic [ID_W-1:0]        aw_done_id;
  logic                   b_valid;
  logic [ID_W-1:0]        b_id;
  logic [1:0]             b_resp;

  logic                   error_valid;
  logic                   error_commit;
  logic [LINE_INDEX_W-1:0] error_index;
  logic [LINE_ADDR_W-1:0] error_commit_line;
  logic                   tracker_empty;
  logic                   old_epoch_in_flight;
  logic                   scan_start;
  logic                   scan_done;

  logic [ASID_W-1:0]      asid_q;
  logic                   asid_write;
  logic [ASID_W-1:0]      asid_data;
  logic                   resume_write;
  logic                   resume_clear;
  logic                   stop;
  logic                   commit_stop;

  tile_walker u_tile_walker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .emit_allow          (emit_allow),
    .line_valid          (line_valid),
    .line_address        (line_address),
    .line_slot           (line_slot),
    .line_last           (line_last),
    .walker_busy         (walker_busy),
    .slot_allocate       (slot_allocate),
    .slot_allocate_index (slot_allocate_index),
    .slot_open           (slot_open),
    .slot_flag_word      (slot_flag_word),
    .slot_sequence       (slot_sequence),
    .commit_slot         (commit_slot),
    .commit_release      (commit_release),
    .open_tiles          (open_tiles)
  );

  micro_tlb u_micro_tlb (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .asid                (asid_q),
    .asid_write          (asid_write),
    .flush               (flush_q),
    .epoch               (epoch_q),
    .resume_clear        (resume_clear),
    .line_valid          (line_valid),
    .line_address        (line_address),
    .line_slot           (line_slot),
    .line_last           (line_last),
    .emit_allow          (emit_allow),
    .head_valid          (head_valid),
    .head_line           (head_line),
    .head_ppn            (head_ppn),
    .head_slot           (head_slot),
    .head_last           (head_last),
    .head_fault          (head_fault),
    .head_pop            (beat_take),
    .retranslate_valid   (retranslate_valid),
    .retranslate_index   (retranslate_index),
    .engine_line_busy    (engine_line_busy),
    .engine_line_index   (engine_line_index),
    .tag_request         (tag_request),
    .tag_line            (tag_line),
    .line_result_valid   (line_result_valid),
    .line_result_index   (line_result_index),
    .line_result_ppn     (line_result_ppn),
    .line_result_fault   (line_result_fault),
    .slot_allocate       (slot_allocate),
    .slot_allocate_index (slot_allocate_index),
    .slot_open           (slot_open),
    .slot_flag_word      (slot_flag_word),
    .commit_slot         (commit_slot),
    .commit_in_flight    (commit_in_flight),
    .flag_ready          (flag_ready),
    .flag_ppn            (flag_ppn),
    .fault_valid         (fault_valid),
    .fault_line          (fault_line),
    .xlat_req_valid      (xlat_req_valid),
    .xlat_req_ready      (xlat_req_ready),
    .xlat_req_asid       (xlat_req_asid),
    .xlat_req_vpn        (xlat_req_vpn),
    .xlat_resp_valid     (xlat_resp_valid),
    .xlat_resp_ppn       (xlat_resp_ppn),
    .xlat_resp_fault     (xlat_resp_fault),
    .xlat_resp_epoch     (xlat_resp_epoch)
  );

  stream_input u_stream_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready_q),
    .stream_data  (stream_data),
    .stream_strb  (stream_strb),
    .walker_busy  (walker_busy),
    .line_emitted (line_valid),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_strb    (beat_strb),
    .beat_take    (beat_take)
  );

  combine_buffer u_combine_buffer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_strb           (beat_strb),
    .head_valid          (head_valid),
    .head_line           (head_line),
    .head_ppn            (head_ppn),
    .head_slot           (head_slot),
    .head_last           (head_last),
    .head_fault          (head_fault),
    .beat_take           (beat_take),
    .flush               (flush_q),
    .resume_clear        (resume_clear),
    .retranslate_valid   (retranslate_valid),
    .retranslate_index   (retranslate_index),
    .engine_line_busy    (engine_line_busy),
    .engine_line_index   (engine_line_index),
    .tag_index           (tag_index),
    .tag_line            (tag_line),
    .line_result_valid   (line_result_valid),
    .line_result_index   (line_result_index),
    .line_result_ppn     (line_result_ppn),
    .line_result_fault   (line_result_fault),
    .eligible            (eligible),
    .issue_valid         (issue_valid),
    .issue_index         (issue_index),
    .issue_fire          (issue_fire),
    .issue_ppn           (issue_ppn),
    .issue_page_line     (issue_page_line),
    .issue_ack_clean     (issue_ack_clean),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_written        (read_written),
    .read_acked          (read_acked),
    .ack_write_enable    (ack_write_enable),
    .ack_write_address   (ack_write_address),
    .ack_write_data      (ack_write_data),
    .ack_write_mask      (ack_write_mask),
    .ack_event_valid     (ack_event_valid),
    .ack_event_index     (ack_event_index),
    .ack_event_okay      (ack_event_okay),
    .resume_update_valid (resume_update_valid),
    .resume_update_index (resume_update_index),
    .resume_update_dirty (resume_update_dirty),
    .last_merged_valid   (last_merged_valid),
    .last_merged_slot    (last_merged_slot),
    .slot_pending        (slot_pending)
  );

  write_tracker u_write_tracker (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .eligible             (eligible),
    .stop                 (stop),
    .commit_stop          (commit_stop),
    .flush_block          (flush_block_q),
    .epoch                (epoch_q),
    .issue_valid          (issue_valid),
    .issue_index          (issue_index),
    .issue_fire           (issue_fire),
    .issue_ppn            (issue_ppn),
    .issue_page_line      (issue_page_line),
    .issue_ack_clean      (issue_ack_clean),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_written         (read_written),
    .read_acked           (read_acked),
    .ack_write_enable     (ack_write_enable),
    .ack_write_address    (ack_write_address),
    .ack_write_data       (ack_write_data),
    .ack_write_mask       (ack_write_mask),
    .ack_event_valid      (ack_event_valid),
    .ack_event_index      (ack_event_index),
    .ack_event_okay       (ack_event_okay),
    .data_valid           (data_valid),
    .data_id              (data_id),
    .data_address         (data_address),
    .data_data            (data_data),
    .data_strb            (data_strb),
    .data_take            (data_take),
    .commit_write_valid   (commit_write_valid),
    .commit_write_address (commit_write_address),
    .commit_write_data    (commit_write_data),
    .commit_write_strb    (commit_write_strb),
    .commit_write_take    (commit_write_take),
    .aw_done_valid        (aw_done_valid),
    .aw_done_id           (aw_done_id),
    .b_valid              (b_valid),
    .b_id                 (b_id),
    .b_resp               (b_resp),
    .commit_request       (commit_valid_q),
    .commit_slot          (commit_slot),
    .slot_open            (slot_open),
    .slot_allocate        (slot_allocate),
    .slot_allocate_index  (slot_allocate_index),
    .flag_ready           (flag_ready),
    .flag_ppn             (flag_ppn),
    .slot_flag_word       (slot_flag_word),
    .slot_sequence        (slot_sequence),
    .last_merged_valid    (last_merged_valid),
    .last_merged_slot     (last_merged_slot),
    .slot_pending         (slot_pending),
    .commit_release       (commit_release),
    .commit_done          (commit_done),
    .commit_in_flight     (commit_in_flight),
    .drain_valid          (drain_valid),
    .drain_slot           (drain_slot),
    .error_valid          (error_valid),
    .error_commit         (error_commit),
    .error_index          (error_index),
    .error_commit_line    (error_commit_line),
    .tracker_empty        (tracker_empty),
    .old_epoch_in_flight  (old_epoch_in_flight),
    .scan_start           (scan_start),
    .scan_done            (scan_done),
    .resume_update_valid  (resume_update_valid),
    .resume_update_index  (resume_update_index),
    .resume_update_dirty  (resume_update_dirty)
  );

  axi_write_port u_axi_write_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .data_valid     (data_valid),
    .data_id        (data_id),
    .data_address   (data_address),
    .data_data      (data_data),
    .data_strb      (data_strb),
    .data_take      (data_take),
    .commit_valid   (commit_write_valid),
    .commit_address (commit_write_address),
    .commit_data    (commit_write_data),
    .commit_strb    (commit_write_strb),
    .commit_take    (commit_write_take),
    .data_aw_fire   (data_aw_fire),
    .aw_done_valid  (aw_done_valid),
    .aw_done_id     (aw_done_id),
    .b_valid        (b_valid),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .axi_awvalid    (axi_awvalid_q),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid_q),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready_q),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp)
  );

  // stop, resume and fault address
  typedef enum logic [1:0] {
    RESUME_IDLE = 2'd0,
    RESUME_WAIT = 2'd1,
    RESUME_SCAN = 2'd2
  } resume_state_e;

  resume_state_e          resume_state_q;
  logic                   fault_q;
  logic                   error_q;
  logic                   commit_error_q;
  logic                   record_armed_q;
  logic [LINE_ADDR_W-1:0] fault_va_q;
  logic                   error_lookup_q;
  logic [LINE_INDEX_W-1:0] error_index_q;
  logic [31:0]            tiles_committed_q;
  logic [31:0]            writes_issued_q;
  logic                   flush_done_d;
  logic                   record_armed;

  // only an error on a commit write holds the commits that follow it
  assign stop = fault_q | error_q | (resume_state_q != RESUME_IDLE);
  assign commit_stop = commit_error_q;
  assign scan_start = (resume_state_q == RESUME_WAIT) & tracker_empty;
  assign resume_clear = (resume_state_q == RESUME_SCAN) & scan_done;
  assign tag_index = tag_request ? engine_line_index : error_index_q;

  // resume starts a new record; a fault or commit error in its last cycle is the first of it
  assign record_armed = record_armed_q | resume_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resume_state_q <= RESUME_IDLE;
      fault_q <= 1'b0;
      error_q <= 1'b0;
      commit_error_q <= 1'b0;
      record_armed_q <= 1'b1;
      fault_va_q <= '0;
      error_lookup_q <= 1'b0;
      error_index_q <= '0;
    end else begin
      case (resume_state_q)
        RESUME_IDLE: begin
          if (resume_write && (fault_q || error_q)) begin
            resume_state_q <= RESUME_WAIT;
          end
        end
        RESUME_WAIT: begin
          if (tracker_empty) begin
            resume_state_q <= RESUME_SCAN;
          end
        end
        RESUME_SCAN: begin
          if (scan_done) begin
            resume_state_q <= RESUME_IDLE;
          end
        end
        default: begin
          resume_state_q <= RESUME_IDLE;
        end
      endcase

      if (resume_clear) begin
        fault_q <= fault_valid;
        error_q <= error_valid;
        commit_error_q <= error_valid & error_commit;
      end else begin
        if (fault_valid) begin
          fault_q <= 1'b1;
        end
        if (error_valid) begin
          error_q <= 1'b1;
        end
        if (error_valid && error_commit) begin
          commit_error_q <= 1'b1;
        end
      end

      // first fault or error since the last resume
      if (record_armed && fault_valid) begin
        record_armed_q <= 1'b0;
        fault_va_q <= fault_line;
      end else if (record_armed && error_valid) begin
        record_armed_q <= 1'b0;
        if (error_commit) begin
          fault_va_q <= error_commit_line;
        end else begin
          error_lookup_q <= 1'b1;
          error_index_q <= error_index;
        end
      end else if (resume_clear) begin
        record_armed_q <= 1'b1;
      end

      // the errored line's address is read when the translation engine leaves the tag port
      if (error_lookup_q && !tag_request) begin
        error_lookup_q <= 1'b0;
        fault_va_q <= tag_line;
      end
    end
  end

  // counters and registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tiles_committed_q <= '0;
      writes_issued_q <= '0;
      asid_q <= '0;
      flush_done_q <= 1'b0;
    end else begin
      if (commit_done) begin
        tiles_committed_q <= tiles_committed_q + 1'b1;
      end
      if (data_aw_fire) begin
        writes_issued_q <= writes_issued_q + 1'b1;
      end
      if (asid_write) begin
        asid_q <= asid_data;
      end
      flush_done_q <= flush_done_d;
    end
  end

  // a flush is visible to the in-flight check two cycles after it is taken
  assign flush_done_d = !flush_q & (flush_recent_q == 2'd0) & !old_epoch_in_flight;
  assign flush_done = flush_done_q;

  // fault and error are reported once FAULT_VA holds the address, so one copy carries both
  logic [31:0] status;
  logic        status_fault;
  logic        status_error;

  assign status_fault = fault_q & !error_lookup_q;
  assign status_error = error_q & !error_lookup_q;
  assign status = {21'd0, open_tiles, 4'd0, resume_state_q != RESUME_IDLE, status_error, status_fault,
                   (open_tiles == 3'd0) & tracker_empty};

  channel_ring_node u_channel_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid_q),
    .ring_out_data   (ring_out_data),
    .status          (status),
    .asid            (asid_q),
    .fault_line      (fault_va_q),
    .tiles_committed (tiles_committed_q),
    .writes_issued   (writes_issued_q),
    .asid_write      (asid_write),
    .asid_data       (asid_data),
    .resume_write    (resume_write)
  );

endmodule
