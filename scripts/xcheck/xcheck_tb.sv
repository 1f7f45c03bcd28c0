`timescale 1ns/1ps

module tb;
  import wdma_pkg::*;

  localparam real CLK_HALF = 0.4165;
  localparam real RING_HALF = 2.5;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 240;
  localparam int READY_EDGES = 4;
  localparam logic [31:0] IDENT = 32'h5744_4D41;

`ifdef XCHECK_CHANNEL
  localparam int CHAINS = SCAN_CHAINS_CHANNEL;
  localparam int PORTS = 1;
`else
  localparam int CHAINS = SCAN_PORTS;
  localparam int PORTS = CHANNELS;
`endif

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // stream and axi ports, one set for each channel
  logic [PORTS-1:0] stream_valid = '0;
  wire [PORTS-1:0] stream_ready;
  logic [DATA_W-1:0] stream_data [PORTS];
  logic [STRB_W-1:0] stream_strb [PORTS];
  wire [PORTS-1:0] axi_awvalid;
  logic [PORTS-1:0] axi_awready = '1;
  wire [PORTS-1:0] axi_wvalid;
  logic [PORTS-1:0] axi_wready = '1;
  logic [PORTS-1:0] axi_bvalid = '0;
  wire [PORTS-1:0] axi_bready;
  logic [ID_W-1:0] axi_bid [PORTS];
  logic [1:0] axi_bresp [PORTS];

  // data inputs are unknown while their valid is low
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      stream_data[port] = stream_valid[port] ? '0 : 'x;
      stream_strb[port] = stream_valid[port] ? '0 : 'x;
      axi_bid[port] = axi_bvalid[port] ? '0 : 'x;
      axi_bresp[port] = axi_bvalid[port] ? '0 : 'x;
    end
  end

  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_frame = '0;
  wire [RING_W-1:0] ring_in_data = ring_in_valid ? ring_frame : 'x;
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;

  // outputs of the core domain that must be low in reset, and those that need only be known
  logic [31:0] core_handshake;
  logic [31:0] core_other;
  string core_handshake_name [32];
  string core_other_name [32];
  int core_handshake_count;
  int core_other_count;
  logic [31:0] raised_after_reset;
  string raised_name [32];
  int raised_count;

`define NAME_HANDSHAKE(index, text) initial core_handshake_name[index] = text;
`define NAME_OTHER(index, text) initial core_other_name[index] = text;

`ifdef XCHECK_CHANNEL
  logic desc_valid = 1'b0;
  wire desc_ready;
  wire [CHANNEL_DESC_W-1:0] desc_data = desc_valid ? '0 : 'x;
  wire xlat_req_valid;
  logic xlat_req_ready = 1'b1;
  logic xlat_resp_valid = 1'b0;
  wire [PPN_W-1:0] xlat_resp_ppn = xlat_resp_valid ? '0 : 'x;
  wire xlat_resp_fault = xlat_resp_valid ? 1'b0 : 1'bx;
  wire [EPOCH_W-1:0] xlat_resp_epoch = xlat_resp_valid ? '0 : 'x;
  logic flush_valid = 1'b0;
  wire [EPOCH_W-1:0] flush_epoch = flush_valid ? '0 : 'x;
  wire flush_done;
  wire drain_valid;
  wire [TILE_SLOT_W-1:0] drain_slot;
  logic commit_valid = 1'b0;
  wire commit_done;

  wdma_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .stream_valid    (stream_valid[0]),
    .stream_ready    (stream_ready[0]),
    .stream_data     (stream_data[0]),
    .stream_strb     (stream_strb[0]),
    .axi_awvalid     (axi_awvalid[0]),
    .axi_awready     (axi_awready[0]),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_wvalid      (axi_wvalid[0]),
    .axi_wready      (axi_wready[0]),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (axi_bvalid[0]),
    .axi_bready      (axi_bready[0]),
    .axi_bid         (axi_bid[0]),
    .axi_bresp       (axi_bresp[0]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .xlat_req_valid  (xlat_req_valid),
    .xlat_req_ready  (xlat_req_ready),
    .xlat_req_asid   (),
    .xlat_req_vpn    (),
    .xlat_resp_valid (xlat_resp_valid),
    .xlat_resp_ppn   (xlat_resp_ppn),
    .xlat_resp_fault (xlat_resp_fault),
    .xlat_resp_epoch (xlat_resp_epoch),
    .flush_valid     (flush_valid),
    .flush_epoch     (flush_epoch),
    .flush_done      (flush_done),
    .drain_valid     (drain_valid),
    .drain_slot      (drain_slot),
    .commit_valid    (commit_valid),
    .commit_done     (commit_done)
  );

  assign core_handshake = {stream_ready[0], axi_awvalid[0], axi_wvalid[0], axi_bready[0],
                           desc_ready, xlat_req_valid, drain_valid};
  assign core_other = {flush_done, commit_done};
  assign raised_after_reset = {axi_bready[0]};
  initial begin
    core_handshake_count = 7;
    core_other_count = 2;
    raised_count = 1;
    raised_name[0] = "axi_bready";
  end
  `NAME_HANDSHAKE(6, "stream_ready")
  `NAME_HANDSHAKE(5, "axi_awvalid")
  `NAME_HANDSHAKE(4, "axi_wvalid")
  `NAME_HANDSHAKE(3, "axi_bready")
  `NAME_HANDSHAKE(2, "desc_ready")
  `NAME_HANDSHAKE(1, "xlat_req_valid")
  `NAME_HANDSHAKE(0, "drain_valid")
  `NAME_OTHER(1, "flush_done")
  `NAME_OTHER(0, "commit_done")

  // a frame already acknowledged passes the node unchanged
  localparam logic [RING_W-1:0] PROBE_FRAME = {1'b1, 1'b0, 3'd2, 8'h5A, 32'hC3A5_0F96};
  localparam logic [RING_W-1:0] RETURN_FRAME = PROBE_FRAME;
`else
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  wire [CMD_W-1:0] cmd_data = cmd_valid ? '0 : 'x;
  wire iommu_req_valid;
  logic iommu_req_ready = 1'b1;
  logic iommu_resp_valid = 1'b0;
  wire iommu_resp_ready;
  wire [IOMMU_TAG_W-1:0] iommu_resp_tag = iommu_resp_valid ? '0 : 'x;
  wire [PPN_W-1:0] iommu_resp_ppn = iommu_resp_valid ? '0 : 'x;
  wire iommu_resp_fault = iommu_resp_valid ? 1'b0 : 1'bx;

`define CHANNEL_PORTS(n) \
    .stream``n``_valid (stream_valid[n]), \
    .stream``n``_ready (stream_ready[n]), \
    .stream``n``_data  (stream_data[n]), \
    .stream``n``_strb  (stream_strb[n]), \
    .axi``n``_awvalid  (axi_awvalid[n]), \
    .axi``n``_awready  (axi_awready[n]), \
    .axi``n``_awid     (), \
    .axi``n``_awaddr   (), \
    .axi``n``_awlen    (), \
    .axi``n``_awsize   (), \
    .axi``n``_awburst  (), \
    .axi``n``_wvalid   (axi_wvalid[n]), \
    .axi``n``_wready   (axi_wready[n]), \
    .axi``n``_wdata    (), \
    .axi``n``_wstrb    (), \
    .axi``n``_wlast    (), \
    .axi``n``_bvalid   (axi_bvalid[n]), \
    .axi``n``_bready   (axi_bready[n]), \
    .axi``n``_bid      (axi_bid[n]), \
    .axi``n``_bresp    (axi_bresp[n]),

  wdma dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    `CHANNEL_PORTS(0)
    `CHANNEL_PORTS(1)
    `CHANNEL_PORTS(2)
    `CHANNEL_PORTS(3)
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .iommu_req_valid  (iommu_req_valid),
    .iommu_req_ready  (iommu_req_ready),
    .iommu_req_tag    (),
    .iommu_req_asid   (),
    .iommu_req_vpn    (),
    .iommu_resp_valid (iommu_resp_valid),
    .iommu_resp_ready (iommu_resp_ready),
    .iommu_resp_tag   (iommu_resp_tag),
    .iommu_resp_ppn   (iommu_resp_ppn),
    .iommu_resp_fault (iommu_resp_fault),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  assign core_handshake = {stream_ready, axi_awvalid, axi_wvalid, axi_bready,
                           cmd_ready, iommu_req_valid, iommu_resp_ready};
  assign core_other = '0;
  assign raised_after_reset = {axi_bready, cmd_ready, iommu_resp_ready};
  initial begin
    core_handshake_count = 4 * PORTS + 3;
    core_other_count = 0;
    raised_count = PORTS + 2;
    for (int port = 0; port < PORTS; port++) begin
      core_handshake_name[3 * PORTS + 3 + port] = $sformatf("stream%0d_ready", port);
      core_handshake_name[2 * PORTS + 3 + port] = $sformatf("axi%0d_awvalid", port);
      core_handshake_name[PORTS + 3 + port] = $sformatf("axi%0d_wvalid", port);
      core_handshake_name[3 + port] = $sformatf("axi%0d_bready", port);
      raised_name[2 + port] = $sformatf("axi%0d_bready", port);
    end
    raised_name[1] = "cmd_ready";
    raised_name[0] = "iommu_resp_ready";
    core_handshake_name[2] = "cmd_ready";
    core_handshake_name[1] = "iommu_req_valid";
    core_handshake_name[0] = "iommu_resp_ready";
  end

  // a read of IDENT in the top node comes back acknowledged after the whole ring
  localparam logic [RING_W-1:0] PROBE_FRAME = {1'b0, 1'b0, 3'd0, 8'h00, 32'h0};
  localparam logic [RING_W-1:0] RETURN_FRAME = {1'b1, 1'b0, 3'd0, 8'h00, IDENT};
`endif

  // checks
  int failures = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit core_in_reset = 1'b0;
  bit ring_in_reset = 1'b0;
  int core_edges_after_release = 0;
  int ring_frames_returned = 0;
  bit reported [string];

  function automatic void fail_once(string key, string message);
    failures++;
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      $error("xcheck: %s", message);
    end
  endfunction

  function automatic string level_name();
`ifdef XCHECK_CHANNEL
    return "wdma_channel";
`else
    return "wdma";
`endif
  endfunction

  always @(negedge clk) begin
    for (int bit_index = 0; bit_index < core_handshake_count; bit_index++) begin
      if ((core_released || core_in_reset) && $isunknown(core_handshake[bit_index]))
        fail_once({core_handshake_name[bit_index], " unknown"},
                  $sformatf("%s is %b at %t", core_handshake_name[bit_index], core_handshake[bit_index], $realtime));
      else if (core_in_reset && core_handshake[bit_index] !== 1'b0)
        fail_once({core_handshake_name[bit_index], " in reset"},
                  $sformatf("%s is %b in reset at %t", core_handshake_name[bit_index], core_handshake[bit_index], $realtime));
    end
    for (int bit_index = 0; bit_index < core_other_count; bit_index++) begin
      if (core_released && $isunknown(core_other[bit_index]))
        fail_once({core_other_name[bit_index], " unknown"},
                  $sformatf("%s is %b at %t", core_other_name[bit_index], core_other[bit_index], $realtime));
    end
    if ((core_released || core_in_reset) && $isunknown(scan_out))
      fail_once("scan_out unknown", $sformatf("scan_out is %b at %t", scan_out, $realtime));
    if (core_released && core_edges_after_release >= READY_EDGES) begin
      for (int bit_index = 0; bit_index < raised_count; bit_index++) begin
        if (raised_after_reset[bit_index] !== 1'b1)
          fail_once({raised_name[bit_index], " late"},
                    $sformatf("%s is %b %0d clk edges after reset at %t", raised_name[bit_index],
                              raised_after_reset[bit_index], core_edges_after_release, $realtime));
      end
    end
  end

  always @(posedge clk) begin
    if (core_released) core_edges_after_release++;
  end

  always @(negedge ring_clk) begin
    if ((ring_released || ring_in_reset) && $isunknown(ring_out_valid))
      fail_once("ring_out_valid unknown", $sformatf("ring_out_valid is %b at %t", ring_out_valid, $realtime));
    else if (ring_in_reset && ring_out_valid !== 1'b0)
      fail_once("ring_out_valid in reset", $sformatf("ring_out_valid is %b in reset at %t", ring_out_valid, $realtime));
    if (ring_released && ring_out_valid === 1'b1) begin
      ring_frames_returned++;
      if (ring_out_data !== RETURN_FRAME)
        fail_once("ring frame", $sformatf("ring frame returned as %h, expected %h", ring_out_data, RETURN_FRAME));
    end
  end

  // stimulus
  initial begin
    $timeformat(-9, 3, " ns", 10);
    repeat (2) @(posedge ring_clk);
    @(negedge clk);
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_released = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;

    repeat (20) @(negedge ring_clk);
    ring_frame = PROBE_FRAME;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk);
    if (ring_frames_returned != 1)
      fail_once("ring count", $sformatf("%0d ring frames returned, expected 1", ring_frames_returned));
    if (failures == 0)
      $display("xcheck: PASS, %s, %0d clk cycles after reset, control outputs known", level_name(), RUN_CYCLES);
    else
      $display("xcheck: FAIL, %s, %0d failures", level_name(), failures);
    $finish;
  end

endmodule
