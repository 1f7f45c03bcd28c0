module wdma
  import wdma_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  // the top chain, scan_in[32], is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]  scan_out,

  input  logic                   stream0_valid,
  output logic                   stream0_ready,
  input  logic [DATA_W-1:0]      stream0_data,
  input  logic [STRB_W-1:0]      stream0_strb,

  input  logic                   stream1_valid,
  output logic                   stream1_ready,
  input  logic [DATA_W-1:0]      stream1_data,
  input  logic [STRB_W-1:0]      stream1_strb,

  input  logic                   stream2_valid,
  output logic                   stream2_ready,
  input  logic [DATA_W-1:0]      stream2_data,
  input  logic [STRB_W-1:0]      stream2_strb,

  input  logic                   stream3_valid,
  output logic                   stream3_ready,
  input  logic [DATA_W-1:0]      stream3_data,
  input  logic [STRB_W-1:0]      stream3_strb,

  output logic                   axi0_awvalid,
  input  logic                   axi0_awready,
  output logic [ID_W-1:0]        axi0_awid,
  output logic [PA_W-1:0]        axi0_awaddr,
  output logic [7:0]             axi0_awlen,
  output logic [2:0]             axi0_awsize,
  output logic [1:0]             axi0_awburst,
  output logic                   axi0_wvalid,
  input  logic                   axi0_wready,
  output logic [DATA_W-1:0]      axi0_wdata,
  output logic [STRB_W-1:0]      axi0_wstrb,
  output logic                   axi0_wlast,
  input  logic                   axi0_bvalid,
  output logic                   axi0_bready,
  input  logic [ID_W-1:0]        axi0_bid,
  input  logic [1:0]             axi0_bresp,

  output logic                   axi1_awvalid,
  input  logic                   axi1_awready,
  output logic [ID_W-1:0]        axi1_awid,
  output logic [PA_W-1:0]        axi1_awaddr,
  output logic [7:0]             axi1_awlen,
  output logic [2:0]             axi1_awsize,
  output logic [1:0]             axi1_awburst,
  output logic                   axi1_wvalid,
  input  logic                   axi1_wready,
  output logic [DATA_W-1:0]      axi1_wdata,
  output logic [STRB_W-1:0]      axi1_wstrb,
  output logic                   axi1_wlast,
  input  logic                   axi1_bvalid,
  output logic                   axi1_bready,
  input  logic [ID_W-1:0]        axi1_bid,
  input  logic [1:0]             axi1_bresp,

  output logic                   axi2_awvalid,
  input  logic                   axi2_awready,
  output logic [ID_W-1:0]        axi2_awid,
  output logic [PA_W-1:0]        axi2_awaddr,
  output logic [7:0]             axi2_awlen,
  output logic [2:0]             axi2_awsize,
  output logic [1:0]             axi2_awburst,
  output logic                   axi2_wvalid,
  input  logic                   axi2_wready,
  output logic [DATA_W-1:0]      axi2_wdata,
  output logic [STRB_W-1:0]      axi2_wstrb,
  output logic                   axi2_wlast,
  input  logic                   axi2_bvalid,
  output logic                   axi2_bready,
  input  logic [ID_W-1:0]        axi2_bid,
  input  logic [1:0]             axi2_bresp,

  output logic                   axi3_awvalid,
  input  logic                   axi3_awready,
  output logic [ID_W-1:0]        axi3_awid,
  output logic [PA_W-1:0]        axi3_awaddr,
  output logic [7:0]             axi3_awlen,
  output logic [2:0]             axi3_awsize,
  output logic [1:0]             axi3_awburst,
  output logic                   axi3_wvalid,
  input  logic                   axi3_wready,
  output logic [DATA_W-1:0]      axi3_wdata,
  output logic [STRB_W-1:0]      axi3_wstrb,
  output logic                   axi3_wlast,
  input  logic                   axi3_bvalid,
  output logic                   axi3_bready,
  input  logic [ID_W-1:0]        axi3_bid,
  input  logic [1:0]             axi3_bresp,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CMD_W-1:0]       cmd_data,

  output logic                   iommu_req_valid,
  input  logic                   iommu_req_ready,
  output logic [IOMMU_TAG_W-1:0] iommu_req_tag,
  output logic [ASID_W-1:0]      iommu_req_asid,
  output logic [VPN_W-1:0]       iommu_req_vpn,
  input  logic                   iommu_resp_valid,
  output logic                   iommu_resp_ready,
  input  logic [IOMMU_TAG_W-1:0] iommu_resp_tag,
  input  logic [PPN_W-1:0]       iommu_resp_ppn,
  input  logic                   iommu_resp_fault,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data
);

  // synchronized resets
  logic core_rst_n;
  logic link_rst_n;
  logic ring_core_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A copy of the core reset's synchronizer, placed by the link pins, drops their handshake outputs
  // with the reset. The core reset itself reaches every register of the spine and arrives late.
  reset_sync u_reset_sync_link (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // spine to partitions
  logic [CHANNELS-1:0]                     desc_valid;
  logic [CHANNELS-1:0]                     desc_ready;
  logic [CHANNELS-1:0][CHANNEL_DESC_W-1:0] desc_data;
  logic [CHANNELS-1:0]                     xlat_req_valid;
  logic [CHANNELS-1:0]                     xlat_req_ready;
  logic [CHANNELS-1:0][ASID_W-1:0]         xlat_req_asid;
  logic [CHANNELS-1:0][VPN_W-1:0]          xlat_req_vpn;
  logic [CHANNELS-1:0]                     xlat_resp_valid;
  logic [CHANNELS-1:0][PPN_W-1:0]          xlat_resp_ppn;
  logic [CHANNELS-1:0]                     xlat_resp_fault;
  logic [CHANNELS-1:0][EPOCH_W-1:0]        xlat_resp_epoch;
  logic [CHANNELS-1:0]                     flush_valid;
  logic [CHANNELS-1:0][EPOCH_W-1:0]        flush_epoch;
  logic [CHANNELS-1:0]                     flush_done;
  logic [CHANNELS-1:0]                     drain_valid;
  logic [CHANNELS-1:0][TILE_SLOT_W-1:0]    drain_slot;
  logic [CHANNELS-1:0]                     commit_valid;
  logic [CHANNELS-1:0]                     commit_done;
  logic [CHANNELS:0]                       ring_valid;
  logic [CHANNELS:0][RING_W-1:0]           ring_data;

  // spine internal
  logic                                    cmd_ready_q;
  logic                                    iommu_req_valid_q;
  logic                                    iommu_resp_ready_q;
  logic                                    flush_start;
  logic [EPOCH_W-1:0]                      epoch;
  logic                                    old_request_pending;
  logic                                    flush_write;
  logic                                    flush_busy;
  logic [3:0]                              flush_completed;
  logic [5:0]                              queue_count;

  descriptor_queue u_descriptor_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready_q),
    .cmd_data   (cmd_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .held_count (queue_count)
  );

  translation_cache u_translation_cache (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .xlat_req_valid      (xlat_req_valid),
    .xlat_req_ready      (xlat_req_ready),
    .xlat_req_asid       (xlat_req_asid),
    .xlat_req_vpn        (xlat_req_vpn),
    .xlat_resp_valid     (xlat_resp_valid),
    .xlat_resp_ppn       (xlat_resp_ppn),
    .xlat_resp_fault     (xlat_resp_fault),
    .xlat_resp_epoch     (xlat_resp_epoch),
    .iommu_req_valid     (iommu_req_valid_q),
    .iommu_req_ready     (iommu_req_ready),
    .iommu_req_tag       (iommu_req_tag),
    .iommu_req_asid      (iommu_req_asid),
    .iommu_req_vpn       (iommu_req_vpn),
    .iommu_resp_valid    (iommu_resp_valid),
    .iommu_resp_ready    (iommu_resp_ready_q),
    .iommu_resp_tag      (iommu_resp_tag),
    .iommu_resp_ppn      (iommu_resp_ppn),
    .iommu_resp_fault    (iommu_resp_fault),
    .flush_start         (flush_start),
    .epoch               (epoch),
    .old_request_pending (old_request_pending)
  );

  // handshake outputs fall with the reset itself, not at the next edge
  assign cmd_ready = cmd_ready_q && link_rst_n;
  assign iommu_req_valid = iommu_req_valid_q && link_rst_n;
  assign iommu_resp_ready = iommu_resp_ready_q && link_rst_n;

  commit_sequencer u_commit_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drain_valid  (drain_valid),
    .drain_slot   (drain_slot),
    .commit_done  (commit_done),
    .commit_valid (commit_valid)
  );

  flush_control u_flush_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .flush_write         (flush_write),
    .flush_done          (flush_done),
    .old_request_pending (old_request_pending),
    .flush_start         (flush_start),
    .epoch               (epoch),
    .flush_valid         (flush_valid),
    .flush_epoch         (flush_epoch),
    .busy                (flush_busy),
    .completed           (flush_completed)
  );

  top_ring_node u_top_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_valid[0]),
    .ring_out_data   (ring_data[0]),
    .queue_count     (queue_count),
    .flush_busy      (flush_busy),
    .flush_completed (flush_completed),
    .flush_write     (flush_write)
  );

  assign ring_out_valid = ring_valid[CHANNELS];
  assign ring_out_data = ring_data[CHANNELS];

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_PORTS-1:CHANNELS*SCAN_CHAINS_CHANNEL] = '0;

  wdma_channel u_channel0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .stream_valid    (stream0_valid),
    .stream_ready    (stream0_ready),
    .stream_data     (stream0_data),
    .stream_strb     (stream0_strb),
    .axi_awvalid     (axi0_awvalid),
    .axi_awready     (axi0_awready),
    .axi_awid        (axi0_awid),
    .axi_awaddr      (axi0_awaddr),
    .axi_awlen       (axi0_awlen),
    .axi_awsize      (axi0_awsize),
    .axi_awburst     (axi0_awburst),
    .axi_wvalid      (axi0_wvalid),
    .axi_wready      (axi0_wready),
    .axi_wdata       (axi0_wdata),
    .axi_wstrb       (axi0_wstrb),
    .axi_wlast       (axi0_wlast),
    .axi_bvalid      (axi0_bvalid),
    .axi_bready      (axi0_bready),
    .axi_bid         (axi0_bid),
    .axi_bresp       (axi0_bresp),
    .ring_in_valid   (ring_valid[0]),
    .ring_in_data    (ring_data[0]),
    .ring_out_valid  (ring_valid[1]),
    .ring_out_data   (ring_data[1]),
    .desc_valid      (desc_valid[0]),
    .desc_ready      (desc_ready[0]),
    .desc_data       (desc_data[0]),
    .xlat_req_valid  (xlat_req_valid[0]),
    .xlat_req_ready  (xlat_req_ready[0]),
    .xlat_req_asid   (xlat_req_asid[0]),
    .xlat_req_vpn    (xlat_req_vpn[0]),
    .xlat_resp_valid (xlat_resp_valid[0]),
    .xlat_resp_ppn   (xlat_resp_ppn[0]),
    .xlat_resp_fault (xlat_resp_fault[0]),
    .xlat_resp_epoch (xlat_resp_epoch[0]),
    .flush_valid     (flush_valid[0]),
    .flush_epoch     (flush_epoch[0]),
    .flush_done      (flush_done[0]),
    .drain_valid     (drain_valid[0]),
    .drain_slot      (drain_slot[0]),
    .commit_valid    (commit_valid[0]),
    .commit_done     (commit_done[0])
  );

  wdma_channel u_channel1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .stream_valid    (stream1_valid),
    .stream_ready    (stream1_ready),
    .stream_data     (stream1_data),
    .stream_strb     (stream1_strb),
    .axi_awvalid     (axi1_awvalid),
    .axi_awready     (axi1_awready),
    .axi_awid        (axi1_awid),
    .axi_awaddr      (axi1_awaddr),
    .axi_awlen       (axi1_awlen),
    .axi_awsize      (axi1_awsize),
    .axi_awburst     (axi1_awburst),
    .axi_wvalid      (axi1_wvalid),
    .axi_wready      (axi1_wready),
    .axi_wdata       (axi1_wdata),
    .axi_wstrb       (axi1_wstrb),
    .axi_wlast       (axi1_wlast),
    .axi_bvalid      (axi1_bvalid),
    .axi_bready      (axi1_bready),
    .axi_bid         (axi1_bid),
    .axi_bresp       (axi1_bresp),
    .ring_in_valid   (ring_valid[1]),
    .ring_in_data    (ring_data[1]),
    .ring_out_valid  (ring_valid[2]),
    .ring_out_data   (ring_data[2]),
    .desc_valid      (desc_valid[1]),
    .desc_ready      (desc_ready[1]),
    .desc_data       (desc_data[1]),
    .xlat_req_valid  (xlat_req_valid[1]),
    .xlat_req_ready  (xlat_req_ready[1]),
    .xlat_req_asid   (xlat_req_asid[1]),
    .xlat_req_vpn    (xlat_req_vpn[1]),
    .xlat_resp_valid (xlat_resp_valid[1]),
    .xlat_resp_ppn   (xlat_resp_ppn[1]),
    .xlat_resp_fault (xlat_resp_fault[1]),
    .xlat_resp_epoch (xlat_resp_epoch[1]),
    .flush_valid     (flush_valid[1]),
    .flush_epoch     (flush_epoch[1]),
    .flush_done      (flush_done[1]),
    .drain_valid     (drain_valid[1]),
    .drain_slot      (drain_slot[1]),
    .commit_valid    (commit_valid[1]),
    .commit_done     (commit_done[1])
  );

  wdma_channel u_channel2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .stream_valid    (stream2_valid),
    .stream_ready    (stream2_ready),
    .stream_data     (stream2_data),
    .stream_strb     (stream2_strb),
    .axi_awvalid     (axi2_awvalid),
    .axi_awready     (axi2_awready),
    .axi_awid        (axi2_awid),
    .axi_awaddr      (axi2_awaddr),
    .axi_awlen       (axi2_awlen),
    .axi_awsize      (axi2_awsize),
    .axi_awburst     (axi2_awburst),
    .axi_wvalid      (axi2_wvalid),
    .axi_wready      (axi2_wready),
    .axi_wdata       (axi2_wdata),
    .axi_wstrb       (axi2_wstrb),
    .axi_wlast       (axi2_wlast),
    .axi_bvalid      (axi2_bvalid),
    .axi_bready      (axi2_bready),
    .axi_bid         (axi2_bid),
    .axi_bresp       (axi2_bresp),
    .ring_in_valid   (ring_valid[2]),
    .ring_in_data    (ring_data[2]),
    .ring_out_valid  (ring_valid[3]),
    .ring_out_data   (ring_data[3]),
    .desc_valid      (desc_valid[2]),
    .desc_ready      (desc_ready[2]),
    .desc_data       (desc_data[2]),
    .xlat_req_valid  (xlat_req_valid[2]),
    .xlat_req_ready  (xlat_req_ready[2]),
    .xlat_req_asid   (xlat_req_asid[2]),
    .xlat_req_vpn    (xlat_req_vpn[2]),
    .xlat_resp_valid (xlat_resp_valid[2]),
    .xlat_resp_ppn   (xlat_resp_ppn[2]),
    .xlat_resp_fault (xlat_resp_fault[2]),
    .xlat_resp_epoch (xlat_resp_epoch[2]),
    .flush_valid     (flush_valid[2]),
    .flush_epoch     (flush_epoch[2]),
    .flush_done      (flush_done[2]),
    .drain_valid     (drain_valid[2]),
    .drain_slot      (drain_slot[2]),
    .commit_valid    (commit_valid[2]),
    .commit_done     (commit_done[2])
  );

  wdma_channel u_channel3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .stream_valid    (stream3_valid),
    .stream_ready    (stream3_ready),
    .stream_data     (stream3_data),
    .stream_strb     (stream3_strb),
    .axi_awvalid     (axi3_awvalid),
    .axi_awready     (axi3_awready),
    .axi_awid        (axi3_awid),
    .axi_awaddr      (axi3_awaddr),
    .axi_awlen       (axi3_awlen),
    .axi_awsize      (axi3_awsize),
    .axi_awburst     (axi3_awburst),
    .axi_wvalid      (axi3_wvalid),
    .axi_wready      (axi3_wready),
    .axi_wdata       (axi3_wdata),
    .axi_wstrb       (axi3_wstrb),
    .axi_wlast       (axi3_wlast),
    .axi_bvalid      (axi3_bvalid),
    .axi_bready      (axi3_bready),
    .axi_bid         (axi3_bid),
    .axi_bresp       (axi3_bresp),
    .ring_in_valid   (ring_valid[3]),
    .ring_in_data    (ring_data[3]),
    .ring_out_valid  (ring_valid[4]),
    .ring_out_data   (ring_data[4]),
    .desc_valid      (desc_valid[3]),
    .desc_ready      (desc_ready[3]),
    .desc_data       (desc_data[3]),
    .xlat_req_valid  (xlat_req_valid[3]),
    .xlat_req_ready  (xlat_req_ready[3]),
    .xlat_req_asid   (xlat_req_asid[3]),
    .xlat_req_vpn    (xlat_req_vpn[3]),
    .xlat_resp_valid (xlat_resp_valid[3]),
    .xlat_resp_ppn   (xlat_resp_ppn[3]),
    .xlat_resp_fault (xlat_resp_fault[3]),
    .xlat_resp_epoch (xlat_resp_epoch[3]),
    .flush_valid     (flush_valid[3]),
    .flush_epoch     (flush_epoch[3]),
    .flush_done      (flush_done[3]),
    .drain_valid     (drain_valid[3]),
    .drain_slot      (drain_slot[3]),
    .commit_valid    (commit_valid[3]),
    .commit_done     (commit_done[3])
  );

endmodule
